# Synthesized netlist comparison

import argparse
import collections
import hashlib
import re
import sys

SOURCE_ATTRIBUTE = re.compile(r"\(\*\s*src\s*=\s*\"[^\"]*\"\s*\*\)")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s+\($")


def read_netlist(path):
    """Return the netlist's lines without source attributes, and its cells by master."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"NETLIST COMPARE FAIL: {error}")
    lines = []
    cells = collections.Counter()
    for line in text.splitlines():
        line = SOURCE_ATTRIBUTE.sub("", line).rstrip()
        if not line.strip():
            continue
        lines.append(line)
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
            cells[match.group(1)] += 1
    if not lines or not cells:
        sys.exit(f"NETLIST COMPARE FAIL: {path} holds no cell")
    return lines, cells


parser = argparse.ArgumentParser()
parser.add_argument("reference", help="netlist of the released build")
parser.add_argument("candidate", help="netlist of this build")
arguments = parser.parse_args()

reference_lines, reference_cells = read_netlist(arguments.reference)
candidate_lines, candidate_cells = read_netlist(arguments.candidate)
print(f"{arguments.reference}: {sum(reference_cells.values())} cells, {len(reference_lines)} lines")
print(f"{arguments.candidate}: {sum(candidate_cells.values())} cells, {len(candidate_lines)} lines")

# Compare line by line, source attributes aside
digest = hashlib.sha256("\n".join(candidate_lines).encode()).hexdigest()
if reference_lines == candidate_lines:
    print(f"NETLIST COMPARE PASS: equal but for source attributes (sha256 {digest[:16]})")
    sys.exit(0)
differing = sum(1 for left, right in zip(reference_lines, candidate_lines) if left != right)
differing += abs(len(reference_lines) - len(candidate_lines))
for master in sorted(set(reference_cells) | set(candidate_cells)):
    if reference_cells[master] != candidate_cells[master]:
        print(f"  {master}: {reference_cells[master]} -> {candidate_cells[master]}")
sys.exit(f"NETLIST COMPARE FAIL: {differing} lines differ")
