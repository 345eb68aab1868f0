#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Accept PARTIAL or OPEN, never FAIL or ERROR
signoff_step() {
    local config=$1
    local log=$2
    shift 2
    signoff run "$config" "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
    echo "verdict: ${verdict:-none}"
    [ "$status" -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

mkdir -p build/ci

# Start the flow through global placement beside the simulations, since it
# takes the longest
make ci-flow > build/ci/flow.log 2>&1 &
flow_pid=$!
flow_start=$SECONDS

# Report the background flow's result as a step of its own
wait_flow() {
    wait "$flow_pid"
    local status=$?
    cat build/ci/flow.log
    echo "flow ran for $((SECONDS - flow_start)) s"
    return "$status"
}

step "model tests" python3 -m unittest discover -s model
step "multiplier unit bench" make test-mul
step "twiddle unit bench" make test-twiddle
step "twiddle unit bench, speed grade" make test-twiddle-1g2
step "ingress unit bench" make test-ingress
step "ingress unit bench, speed grade" make test-ingress-1g2
step "sign-off lock, design, bench, coverage, mutants" signoff_step signoff/sfe.toml build/ci/signoff_function.log --only lock,design,bench,coverage,mutants
step "sign-off of sfe3: lock, design, bench" signoff_step signoff/sfe3.toml build/ci/signoff_sfe3.log --only lock,design,bench
step "sign-off of sfe_1g2: lock, design, bench" signoff_step signoff/sfe_1g2.toml build/ci/signoff_sfe_1g2.log --only lock,design,bench
step "bench at three multipliers" make test-m3
step "power-up bring-up and ring reset status, both orders" make test-power-up
step "workload at seeds 1 to 50 and three more, both pool sizes" make test-workload-seeds
step "held-back rule against the engine's stall, seeds 1 to 200" make test-rate-probe
step "held-back rule against the speed grade's stall, seeds 1 to 200" make test-rate-probe-1g2
step "cut spacing check on drawn layouts" make test-cut-spacing
step "metal gap check on drawn layouts" make test-metal-gaps
step "tip patches on drawn layouts" make test-tip-patches
step "flow through global placement" wait_flow
step "floorplan check fails on sfe3's outline" make ci-floorplan-other
step "early sign-off on the placed design" signoff_step signoff/sfe.toml build/ci/signoff_early.log --early build/sfe/3_1_global_place.odb

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
