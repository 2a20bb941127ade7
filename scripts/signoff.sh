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

# recorded figures or the release bars, for example SIGNOFF_FLAGS=--record;
# the command takes the two in separate runs, the release after the record
read -r -a flags <<< "${SIGNOFF_FLAGS:-}"

rm -rf build/che build/che-eco build/signoff/che build/signoff/che-eco

# base
step base-layout      make synth layout-final layout-picture
step base-signoff     signoff run signoff/che.toml -j "$jobs" "${flags[@]}" --out build/signoff/che
judge base-signoff
step base-figures     make -f flow/flow.mk final-utilization final-clocks
step base-scan        make scan-sim SCAN_NETLIST=build/che/final/che.v
step base-reset       make reset-sim RESET_NETLIST=build/che/final/che.v
step base-density     make -f flow/flow.mk final-density
step base-fill-check  make -f flow/flow.mk final-fill-check
step base-fill-timing make -f flow/flow.mk final-fill-timing

# revision
step eco-layout       make eco-rtl eco-vectors eco-synth eco-patch eco-layout
step eco-signoff      signoff run signoff/che_eco.toml -j "$jobs" "${flags[@]}" --out build/signoff/che-eco
judge eco-signoff
step eco-equivalence  make eco-equivalence
step eco-figures      make eco-figures
step eco-density      make eco-density
step eco-fill         make eco-fill
step eco-cells        make eco-cells
step eco-scan         make eco-scan-sim
step eco-reset        make eco-reset-sim

echo "=== verdicts"
for verdict in "${verdicts[@]}"; do
    echo "    $verdict"
done
echo "$failed steps failed"
[ "$failed" -eq 0 ]
