# Setup slack drift between two stages, by endpoint class

import argparse
import statistics
import sys


def read_dump(path):
    """Return {endpoint: (class, slack)} from a path_classes.tcl dump."""
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"SLACK DRIFT FAIL: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"SLACK DRIFT FAIL: {path}:{number}: unparsed line '{line}'")
        slacks[fields[0]] = (fields[1], float(fields[2]))
    if not slacks:
        sys.exit(f"SLACK DRIFT FAIL: {path} holds no endpoint")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("before", help="dump of the earlier stage (its classes are used)")
parser.add_argument("after", help="dump of the later stage")
parser.add_argument("--near", type=float, default=100.0, help="only endpoints within this slack (ps) before")
arguments = parser.parse_args()

before = read_dump(arguments.before)
after = read_dump(arguments.after)
common = [name for name in before if name in after]
if not common:
    sys.exit("SLACK DRIFT FAIL: no endpoint in both dumps")
print(f"{len(before)} and {len(after)} endpoints, {len(common)} in both; "
      f"drift is the later slack less the earlier, at endpoints within {arguments.near:g} ps before")

# Sort the drifts by the earlier stage's class
drifts = {}
for name in common:
    cls, slack = before[name]
    if slack <= arguments.near:
        drifts.setdefault(cls, []).append((after[name][1] - slack, name))
print(f"{'class':24} {'endpoints':>9} {'median':>8} {'5% point':>9} {'worst':>8}  worst endpoint")
everything = []
for cls in sorted(drifts):
    values = sorted(drifts[cls])
    everything += values
    low = values[int(0.05 * (len(values) - 1))][0]
    print(f"{cls:24} {len(values):9d} {statistics.median(v for v, _ in values):8.1f} {low:9.1f} "
          f"{values[0][0]:8.1f}  {values[0][1]}")
everything.sort()
print(f"{'all':24} {len(everything):9d} {statistics.median(v for v, _ in everything):8.1f} "
      f"{everything[int(0.05 * (len(everything) - 1))][0]:9.1f} {everything[0][0]:8.1f}  {everything[0][1]}")
