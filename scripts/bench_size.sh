#!/usr/bin/env bash
# Testbench regression at another multiplier count
set -uo pipefail
cd "$(dirname "$0")/.."
size=${1:?usage: bench_size.sh MULTIPLIERS [PLUSARGS ...]}
shift
folder=build/m$size
mkdir -p "$folder"

# Build the unchanged sources with the pool size set by the top's define
case $size in
    ''|*[!0-9]*) echo "bench_size: MULTIPLIERS must be a number, not '$size'"; exit 1 ;;
esac
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
echo "bench_size: building with SFE_MULTIPLIERS=$size"
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --x-initial unique --x-assign unique \
    -DSFE_MULTIPLIERS="$size" --top-module sfe_tb --Mdir "$folder/obj" -o bench \
    tests/models/ICGx1_ASAP7_75t_R.v tests/models/fakeram_256x128.v $files tb/sfe_tb.sv \
    > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; exit 1; }

# Check that the built bench reports the asked pool size
timeout 120 "$folder/obj/bench" +test=smoke +period_ns=0.9375 > "$folder/size.log" 2>&1
reported=$(sed -n -E 's/.*bring-up done: MULTIPLIERS = ([0-9]+).*/\1/p' "$folder/size.log" | head -1)
if [ "$reported" != "$size" ]; then
    echo "bench_size: the built bench reports MULTIPLIERS = '${reported:-none}', expected $size: FAIL"
    exit 1
fi
echo "bench_size: the built bench reports MULTIPLIERS = $reported"

# Run the given plusargs, or else every plusargs entry of the bench
passed=0
failed=0
if [ $# -gt 0 ]; then
    printf '%s\n' "$@" > "$folder/runs.txt"
else
    python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > "$folder/runs.txt"
fi
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',=')
    # shellcheck disable=SC2086
    timeout 120 "$folder/obj/bench" $plusargs +period_ns=0.9375 > "$folder/run.$name.log" 2>&1
    last=$(grep -v -E '^(- |FIGURE )' "$folder/run.$name.log" | grep -v '^\s*$' | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$folder/run.$name.log"; then
        passed=$((passed + 1))
        echo "bench_size: $plusargs: pass"
    else
        failed=$((failed + 1))
        echo "bench_size: $plusargs: FAIL ($last)"
    fi
done < "$folder/runs.txt"

# Hold the workload's figures to the specification's goals
if [ $# -gt 0 ]; then
    echo "bench_size: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
fi
workload=$(ls "$folder"/run.test=workload*.log | head -1)
grep '^FIGURE' "$workload"
python3 - "$workload" "$size" <<'PYTHON' || failed=$((failed + 1))
import re
import sys

log = open(sys.argv[1]).read()
figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", log, re.M))
multipliers = float(figures["multipliers"])
rate = float(figures["pairs_per_cycle"]) * 3.0 / multipliers

checks = [
    (f"multipliers is {sys.argv[2]}", multipliers == float(sys.argv[2])),
    (f"fold rate {rate:.4f} from 0.99 to 1.0005", 0.99 <= rate <= 1.0005),
    (f"east latency {figures['east_latency_cycles']} at most 8", float(figures["east_latency_cycles"]) <= 8),
    (f"north latency {figures['north_latency_cycles']} at most 10", float(figures["north_latency_cycles"]) <= 10),
]
for text, good in checks:
    print(f"bench_size: {text}: {'pass' if good else 'FAIL'}")
sys.exit(0 if all(good for _, good in checks) else 1)
PYTHON
echo "bench_size: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
