#!/usr/bin/env bash
# ============================================================================
# signoff.sh   Every configuration from a clean build, with verdicts
# ============================================================================
# Every step runs even after a failure, so one run shows every miss. The
# revisions start from the base's routed database, so they follow the base.

cd "$(dirname "$0")/.."
mkdir -p build/release
log=build/release
verdicts=()
failed=0

step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@" > "$log/$name.log" 2>&1; then
        echo "    passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        verdicts+=("$name: FAILED")
        echo "    FAILED in $((SECONDS - started)) s; last lines:"
        tail -15 "$log/$name.log" | sed 's/^/    | /'
    fi
}

# command's verdict, whatever its exit code
judge() {
    local name=$1
    local verdict
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$log/$name.log" | tail -1)
    verdicts+=("$name: ${verdict:-no verdict}")
}

# Twelve jobs take a whole run from about 35 minutes to 15
jobs=12

rm -rf build/che build/che-eco build/che-eco-metal build/signoff/che build/signoff/che-eco build/signoff/che-eco-metal

# base
step base-layout      make synth layout-final layout-picture
step base-signoff     signoff run signoff/che.toml -j "$jobs" --out build/signoff/che
judge base-signoff
step base-figures     make -f flow/flow.mk final-utilization final-clocks
step base-scan        make scan-sim SCAN_NETLIST=build/che/final/che.v
step base-reset       make reset-sim RESET_NETLIST=build/che/final/che.v
step base-density     make -f flow/flow.mk final-density
step base-fill-check  make -f flow/flow.mk final-fill-check
step base-fill-timing make -f flow/flow.mk final-fill-timing

# revision
step eco-layout       make eco-rtl eco-vectors eco-synth eco-patch eco-layout
step eco-signoff      signoff run signoff/che_eco.toml -j "$jobs" --out build/signoff/che-eco
judge eco-signoff
step eco-equivalence  make eco-equivalence
step eco-figures      make eco-figures
step eco-density      make eco-density
step eco-fill         make eco-fill
step eco-cells        make eco-cells
step eco-scan         make eco-scan-sim
step eco-reset        make eco-reset-sim

# metal-only revision on the base's spares
step metal-layout     make eco-spare-patch eco-metal-layout
step metal-signoff    signoff run signoff/che_eco_metal.toml -j "$jobs" --out build/signoff/che-eco-metal
judge metal-signoff
step metal-equivalence make eco-metal-equivalence
step metal-cells      make eco-metal-cells
step metal-layers     make eco-metal-layers
step metal-figures    make eco-metal-figures
step metal-density    make eco-metal-density
step metal-fill       make eco-metal-fill
step metal-scan       make eco-metal-scan-sim
step metal-reset      make eco-metal-reset-sim

echo "=== verdicts"
for verdict in "${verdicts[@]}"; do
    echo "    $verdict"
done
echo "$failed steps failed"
[ "$failed" -eq 0 ]
