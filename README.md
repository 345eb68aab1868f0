# Hoopoe-SFE

Hoopoe-SFE (`sfe`) is the sumcheck and code-folding engine of a proof
accelerator, built as one ASAP7 hard macro that runs at 1.0667 GHz
(937.5 ps). Each round it folds a codeword of a binary-field foldable code,
folds a multilinear table and its equality weights with the previous
challenge, and accumulates the round's degree-2 sumcheck polynomial. All
arithmetic is in the 128-bit binary tower field, done by a pool of
pipelined Karatsuba tower multipliers (MULTIPLIERS = 2 as built, 3 as the
other accepted size). Six 256 x 128 SRAMs hold the twiddle
increments and, for the last eight rounds, the table, weights and codeword.

<img src="runs/p4_placement.png" width="180" alt="Placed design, cells coloured by unit">

The picture is the placed design of run P4 at two multipliers (cells
coloured by unit: M0 red, M1 orange, the ingress blue, the round polynomial
green, the leaf packer pink along the east edge, the memories dark grey
across the south end).

**The design is not signed off.** It has been taken through placement; clock
tree, routing, GDS and the full sign-off run are the next work (see Status).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, `func`, with 5% OCV and 28 ps uncertainty | 937.5 ps, setup slack >= 0 | -18.5 ps at placement (2 multipliers), -35.7 ps (3); estimated parasitics | P4, P2 |
| Multipliers | 2 to 3, nearest 50,000 placed cells | 2 (62,392 placed cells; 78,838 at 3) | P3, P2 |
| Fold rate, pairs per cycle scaled to 3 multipliers | >= 0.99 | 1.004 (0.6693 pairs per cycle at 2 multipliers); 1.0026 at 3 | bench, workload run |
| East latency without stalls | <= 8 cycles | 7 (7 at 3) | bench, workload run |
| North latency without stalls | <= 10 cycles | 9 (9 at 3) | bench, workload run |
| Utilization at the floorplan | 53% | 52.95% | P4 |
| Outline | 2:1, long edges west and east | 127.71 um x 255.42 um | P4 |
| Stall enable, worst setup slack at SS | reported | +259.0 ps (to every endpoint), +357.1 ps (clock gate enables) | P4 |
| Challenge broadcast, worst setup slack at SS | reported | +697.9 ps | P4 |
| SLVT share | <= 25% of cells | 21.1% at placement | P4 |
| Hold at FF, clock skew <= 80 ps, IR drop <= 3% | as stated | not measured: no clock tree or routing yet | |
| Sign-off | SIGNOFF PASS | not run in full | |

The bench figures come from `signoff run signoff/sfe.toml --only bench`,
whose workload run prints the FIGURE lines. `make test-m3` builds the same
bench at MULTIPLIERS = 3 and holds it to the same goals.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this block: only `SIGNOFF PASS` from it counts as signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`) with its asap7 platform, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`) and Python 3.11. `.ci/run` installs make, rsync and
util-linux from Debian's packages where they are missing; nothing else is
installed.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, multiplier unit bench, sign-off's lock, design, bench and mutant checks, the bench at three multipliers, the flow through global placement with its checks, and sign-off's early run on the placed design |
| `make test-model` | the reference model's unit tests |
| `make test-mul` | the multiplier's unit bench on the model's vectors |
| `make test-m3` | the bench at MULTIPLIERS = 3, held to the goals |
| `make test-bench` | sign-off's design, bench, coverage and mutant checks |
| `make place` | synthesis, floorplan, pins, scan flops, power grid, placement and their reports, in `build/sfe` |
| `make stitch cts route finish` | the back-end stages (written, not yet run to a final database) |
| `make cases` | regenerates the bench's case files from the model |

`.ci/run` installs what is missing and runs `make ci`. `build/` is the
scratch folder; every result in it is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; the top is `rtl/sfe.sv` |
| `tb/` | the self-checking testbench, written from the specification |
| `model/` | the Python reference model, its tests and the case generator |
| `tests/` | case files (`tests/cases`), the multiplier's unit bench and simulation models of the clock gate and memory for the project's own simulations |
| `doc/` | the specification, the interface and the design review |
| `flow/` | ORFS settings, the constraints by mode and the Tcl stages |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Status

The RTL of every unit is at full size, and MULTIPLIERS = 2 is built because
it comes nearest the planned 50,000 placed cells. The self-checking bench
(eleven runs, written from the specification) passes at both sizes. Sign-off's
coverage reads 99.6% of lines and 99.6% of branches, and its mutant draw
catches 28 of 30 overall and 20 of 20 in control logic (run of
`signoff run signoff/sfe.toml --only lock,design,bench,coverage,mutants`).
The design has been placed (runs P1 to P4 in `runs/`); with the committed
flow scripts the worst setup slack at SS is -18.5 ps at placement (P4).

Not done yet: the back-end stages (`flow/stitch.tcl`, `cts.tcl`,
`route.tcl`, `finish.tcl`, `flow/backend.mk`) ran once to a routed GDS, on a
superseded placement and with earlier versions of the clock tree and route
scripts (run R1: -151.7 ps setup and -4.5 ps hold after extraction, no
routing violations, skew 61.4 ps). They have not run on the current
placement, so the full sign-off and the hand-off views have no results yet.

Known weaknesses:

- Two mutants survive. One sticks a bit of the write data of `u_basis_hi`,
  whose words (256 and up) only jobs with m >= 23 read, which no short run
  reaches. The other sticks the synchronized acknowledge in STATUS's
  command-open bit, and needs a status read in the cycles where the request
  has fallen but the acknowledge has not.
- At two multipliers the bench decides when a result is surely due (for its
  check that no west credit is pulsed in a frozen cycle) from a rule that
  was derived partly by reading the RTL's credit pacing, not from the
  specification alone.
- In run P2 (three multipliers) the last misses start at `east_leaf_credit`,
  which crosses the die to the stall registers; registering the east credit
  inputs is the fix they call for. At two multipliers (P3, P4) the ingress
  is placed in the middle of the datapath rather than along the west edge,
  and P4's worst path is the ingress beat select broadcast over 512 bits.
- The M8 straps cover only the memory row: over the logic the grid joins
  the M2 rails to the M9 straps by stacked vias, which an M8 strap would
  block. The grid's vias have not been through DRC yet.

Open items are listed in `signoff/pending` with their figures. The block is
one flat level, so sign-off's timing is flat timing.
