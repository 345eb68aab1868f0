#!/usr/bin/env bash
# Testbench regression at another multiplier count
set -uo pipefail
cd "$(dirname "$0")/.."
size=${1:?usage: bench_size.sh MULTIPLIERS}
folder=build/m$size
mkdir -p "$folder"

# Build the same bench around a copy of the top with another pool default
sed -E "s/(parameter int MULTIPLIERS = )[0-9]+/\\1$size/" rtl/sfe.sv > "$folder/sfe.sv"
if ! grep -q "parameter int MULTIPLIERS = $size" "$folder/sfe.sv"; then
    echo "bench_size: the top's MULTIPLIERS default was not found"
    exit 1
fi
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
sources=()
for file in $files; do
    if [ "$file" = rtl/sfe.sv ]; then
        sources+=("$folder/sfe.sv")
    else
        sources+=("$file")
    fi
done
echo "bench_size: building"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --x-initial unique --x-assign unique \
    --top-module sfe_tb --Mdir "$folder/obj" -o bench \
    tests/models/ICGx1_ASAP7_75t_R.v tests/models/fakeram_256x128.v "${sources[@]}" tb/sfe_tb.sv \
    > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; exit 1; }

# Run every plusargs entry of the bench
passed=0
failed=0
python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > "$folder/runs.txt"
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
workload=$(ls "$folder"/run.test=workload*.log | head -1)
grep '^FIGURE' "$workload"
python3 - "$workload" "$size" <<'PYTHON' || failed=$((failed + 1))
import re
import sys

figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", open(sys.argv[1]).read(), re.M))
multipliers = float(figures["multipliers"])
rate = float(figures["pairs_per_cycle"]) * 3.0 / multipliers
checks = [
    (f"multipliers is {sys.argv[2]}", multipliers == float(sys.argv[2])),
    (f"fold rate {rate:.4f} at least 0.99", rate >= 0.99),
    (f"east latency {figures['east_latency_cycles']} at most 8", float(figures["east_latency_cycles"]) <= 8),
    (f"north latency {figures['north_latency_cycles']} at most 10", float(figures["north_latency_cycles"]) <= 10),
]
for text, good in checks:
    print(f"bench_size: {text}: {'pass' if good else 'FAIL'}")
sys.exit(0 if all(good for _, good in checks) else 1)
PYTHON
echo "bench_size: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
