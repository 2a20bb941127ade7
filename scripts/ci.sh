#!/usr/bin/env bash
# ============================================================================
# ci.sh   Steps of continuous integration
# ============================================================================
# Every step runs even after a failure, so one run shows every miss.

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAILED in $((SECONDS - started)) s; last lines:"
        tail -25 "build/ci/$name.log" | sed 's/^/    | /'
    fi
    grep -E '^(FIGURE|figures:|SIGNOFF|reserved field|utilization|WNS|TNS)' "build/ci/$name.log" | sed 's/^/    /' || true
}

# a step that must fail on a bad input
fails() {
    ! "$@"
}

# sign-off configurations of the base and the revision
for config in che che_eco; do
    step "config-$config" signoff validate "signoff/$config.toml"
done

# vectors and model
step vectors        make vectors-check
step model          make model-test

# own checks seen to fail on bad inputs
step reserved-bad   fails python3 scripts/check_reserved.py tests/cases/reserved_missing.v

# bench and mutants of the base and of the revision
step function       make function
step eco-function   make eco-function

# synthesis and equivalence
step synthesis      make synth
step reserved       make reserved-check
step equivalence    make eq-synth

# floorplan and placement
step placement      make layout-place
step floorplan      make placed-check
step floorplan-bad  make placed-check-turned
step floorplan-die  make placed-check-taller
step early          make early

# test structures
step scan           make scan-sim
step scan-bad       make scan-sim-bad
step scan-spares    make scan-sim-spares
step reset          make reset-sim
step reset-bad      make reset-sim-bad
step equivalence-placed make eq-layout LAYOUT_NETLIST=build/che/flow/results/sky130hd/che/base/che_placed.v

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
