#!/usr/bin/env python3
"""Held-back rule against the engine's own freezes.

The bench counts the workload's held-back cycles from the ports alone, as
sign-off's bench must. This script writes a copy of the bench into the build
folder with a probe that reads the ingress's stall (for lack of a beat, or for
lack of an east credit, set in a cycle to freeze the engine in the next),
builds it at each given pool size and runs the workload at each given seed.
In every cycle of a streamed round's span, from its first accepted beat to the
end of its span, the probe compares the bench's held-back cycle with the
engine's stall, and the run fails on any cycle where the two differ or when no
cycle of either kind was seen. The committed bench is not changed.

--design names the design file whose sources, defines and core clock period
the copy is built and run with: design.json (sfe, sfe3) by default, or
designs/sfe_1g2.json for the speed grade, whose stall meets the east stalls
in a merge cell of its own.

--east-holds puts the east holds of the other runs back into the copy's
workload run and takes out its check on east freezes, as a bad input: the
engine then freezes in cycles that the rule does not count, and the probe
must fail.
"""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def patch(text, east_holds):
    """Insert the probe into the bench's text; every anchor must match once."""
    edits = [
        ("  int maybe_frozen_total = 0;\n",
         "  int maybe_frozen_total = 0;\n"
         "  bit probe_in_span = 1'b0;\n"
         "  int probe_lost = 0;\n"
         "  int probe_held = 0;\n"
         "  int probe_differ = 0;\n"),
        ("    held_back = fabric_held;\n",
         "    held_back = fabric_held;\n"
         "    if (probe_in_span) begin\n"
         "      bit lost;\n"
         "      lost = dut.u_ingress.stall_next;\n"
         "      if (lost) probe_lost++;\n"
         "      if (held_back) probe_held++;\n"
         "      if (lost != held_back) begin\n"
         "        probe_differ++;\n"
         "        if (probe_differ <= 5)\n"
         "          note($sformatf(\"rate probe: cycle %0d held back %b, engine's stall %b\",\n"
         "                         core_cycle, held_back, lost));\n"
         "      end\n"
         "    end\n"),
        ("        round_first_cycle[k] = core_cycle;\n",
         "        round_first_cycle[k] = core_cycle;\n"
         "        probe_in_span = 1'b1;\n"),
        ("        round_end_cycle[span_round] = core_cycle;\n",
         "        round_end_cycle[span_round] = core_cycle;\n"
         "        probe_in_span = 1'b0;\n"),
        ("    $display(\"FIGURE pairs_per_cycle %0.4f\", rate);\n",
         "    note($sformatf(\"rate probe: %0d span cycles with the engine's stall, %0d held back, %0d differ\",\n"
         "                   probe_lost, probe_held, probe_differ));\n"
         "    if (probe_differ != 0 || probe_lost == 0)\n"
         "      fail($sformatf(\"rate probe: %0d span cycles where the held-back rule and the engine's stall differ, %0d stalled\",\n"
         "                     probe_differ, probe_lost));\n"
         "    $display(\"FIGURE pairs_per_cycle %0.4f\", rate);\n"),
    ]
    if east_holds:
        edits += [
            ("    set_east_holds(0, 1, 0, 1);\n    ready_mode = READY_ALWAYS;\n",
             "    set_east_holds(1, 24, 1, 64);\n    ready_mode = READY_ALWAYS;\n"),
            ("    if (counts[COUNT_EAST] != 0)\n", "    if (1'b0)\n"),
        ]
    for old, new in edits:
        found = text.count(old)
        if found != 1:
            sys.exit(f"rate probe: the bench holds {found} copies of an anchor, expected 1: {old.strip()!r}")
        text = text.replace(old, new)
    return text


def seeds_of(spec):
    first, _, last = spec.partition("-")
    return list(range(int(first), int(last or first) + 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sizes", nargs="+", type=int, default=[2, 3])
    parser.add_argument("--seeds", default="1-200", help="a seed or a range such as 1-200")
    parser.add_argument("--east-holds", action="store_true", help="the bad input: east holds back in the workload")
    parser.add_argument("--design", default="design.json", help="design file, relative to the repository")
    args = parser.parse_args()

    with open(os.path.join(ROOT, args.design)) as design_file:
        design = json.load(design_file)
    files = design["files"]
    defines = [f"-D{name}={value}" for name, value in sorted(design.get("defines", {}).items())]
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(periods) != 1:
        sys.exit(f"rate probe: {args.design} gives {len(periods)} periods of core_clk, expected 1")
    design_name = os.path.splitext(os.path.basename(args.design))[0]
    folder = os.path.join(ROOT, "build", "rate_probe" + ("" if design_name == "design" else "_" + design_name)
                          + ("_east_holds" if args.east_holds else ""))
    os.makedirs(folder, exist_ok=True)
    bench = os.path.join(folder, "sfe_tb.sv")
    with open(os.path.join(ROOT, "tb", "sfe_tb.sv")) as source:
        text = patch(source.read(), args.east_holds)
    with open(bench, "w") as target:
        target.write(text)

    # Build every size side by side
    builds = {}
    for size in args.sizes:
        log = open(os.path.join(folder, f"build_m{size}.log"), "w")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
                   "--x-initial", "unique", "--x-assign", "unique", f"-DSFE_MULTIPLIERS={size}", *defines,
                   "--top-module", "sfe_tb", "--Mdir", os.path.join(folder, f"m{size}"), "-o", "bench",
                   "tests/models/ICGx1_ASAP7_75t_R.v", "tests/models/fakeram_256x128.v", *files, bench]
        builds[size] = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    for size, process in builds.items():
        if process.wait() != 0:
            sys.exit(f"rate probe: the build at MULTIPLIERS = {size} failed, see {folder}/build_m{size}.log")

    passed = 0
    failed = []
    for size in args.sizes:
        for seed in seeds_of(args.seeds):
            command = [os.path.join(folder, f"m{size}", "bench"), "+test=workload", f"+seed={seed}",
                       f"+period_ns={periods[0]}"]
            try:
                result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
                output = result.stdout + result.stderr
            except subprocess.TimeoutExpired:
                output = "time-out"
            lines = output.splitlines()
            probe = [line for line in lines if "rate probe: " in line and "span cycles with the engine's stall" in line]
            good = "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines) and len(probe) == 1
            if good:
                passed += 1
            else:
                failure = [line for line in lines if "BENCH FAIL" in line] or ["no verdict"]
                failed.append(f"MULTIPLIERS = {size}, seed {seed}: {failure[0]}")
    for line in failed[:10]:
        print(f"rate probe: {line}")
    print(f"rate probe: {passed} runs passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
