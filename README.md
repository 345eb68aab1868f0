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

<img src="runs/r3_routed.png" width="180" alt="Routed design, cells coloured by unit">

The picture is the routed design of run R3 (cells coloured by unit: M0
red, M1 orange, the ingress blue, the round polynomial green, the leaf
packer pink along the east edge, the memories dark grey across the south
end; fill cells are not drawn).

**The design is not signed off.** Run R3 took it to a routed GDS and ran
the whole sign-off; setup at SS misses by 41.5 ps on eight endpoints, hold at
FF by 5.7 ps on one scan input, and 98 pins exceed the slew limit. These
stand open in `signoff/pending`; every other check passed.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, `func`, 5% OCV, 28 ps uncertainty | 937.5 ps, setup slack >= 0 | -41.5 ps on 8 of 21,865 endpoints (sign-off, extracted); -66.5 ps in R2 | R3, R2 |
| Hold at FF, both modes | >= 0 | -5.7 ps on one scan input; +1.1 ps at SS | R3 |
| Slew, capacitance and fanout | Liberty's limits | 98 pins over 320 ps at SS (worst 403.8 ps); capacitance and fanout clean | R3 |
| Multipliers | 2 to 3, nearest 50,000 placed cells | 2 (80,737 placed cells after routing, 60,680 synthesized) | R3 |
| Fold rate, pairs per cycle scaled to 3 multipliers | >= 0.99 | 1.004 (0.6693 pairs per cycle at 2 multipliers); 1.0026 at 3 | bench, workload run |
| East latency without stalls | <= 8 cycles | 7 (7 at 3) | bench, workload run |
| North latency without stalls | <= 10 cycles | 9 (9 at 3) | bench, workload run |
| Utilization at the floorplan | 53% | 53.02% (61.83% after routing) | R3 |
| Outline | 2:1, long edges west and east | 127.98 um x 255.96 um (32,757.9 um2) | R3 |
| Clock skew of `core_clk` | <= 80 ps | 64.8 ps at SS, 70.6 ps at FF (project script) | R3 |
| SLVT share | <= 25% of cells | 17.2% | R3 |
| IR drop | <= 3% | 1.05% (7.3 mV) at the workload's power, 3 mW for each memory; an estimate, since the memories have a typical view only | R3 |
| Stall enable, worst setup slack at SS | reported | +17.2 ps (to every endpoint and to the clock gate enables) | R3 |
| Challenge broadcast, worst setup slack at SS | reported | +514.9 ps | R3 |
| DRC and LVS | clean | DRC 0 violations, LVS clean | R3 |
| Sign-off | SIGNOFF PASS | `SIGNOFF OPEN`: 25 checks passed, slack and electrical open | R3 |

The bench figures come from `signoff run signoff/sfe.toml --only bench`,
whose workload run prints the FIGURE lines. `make test-m3` builds the same
bench at MULTIPLIERS = 3 and holds it to the same goals.

## RTL freeze

The RTL was frozen at commit `d3228d1`, after the change that placement run
P4 called for (the on-chip beat select from registered copies). It was
changed once after the freeze, at commit `9b9fb18`, because the clock tree
stage of run R2 reported the challenge capture's clock gate enable, driven
from `north_chal_valid`, at -111 ps (`runs/r2_first_signoff.rst`). The
challenge is now captured through the register's input select. Any further
RTL change needs a reason from a report, a review or a failing test.

At the freeze the design synthesized to 60,319 cells with 8,691.7 um2 of
cell area, and the six memories take 8,426.9 um2. At 53% utilization the
die is 127.98 um x 255.96 um (32,757.9 um2), with a core of 32,344.3 um2.
After the challenge change the RTL synthesizes to 60,680 cells with
8,721.0 um2, which the same die holds at 53.02%.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this block: only `SIGNOFF PASS` from it counts as signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`) with its asap7 platform, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`) and Python 3.11. `.ci/run` installs make, rsync and
util-linux from Debian's packages where they are missing; nothing else is
installed.

The block is one flat level, so sign-off's timing is flat timing: there is
no partition whose views would stand in for its netlist.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, multiplier unit bench, sign-off's lock, design, bench, coverage and mutant checks, the bench at three multipliers, the flow through global placement with its checks, and sign-off's early run on the placed design |
| `make signoff` | everything from the RTL to a routed GDS in `build/sfe`, the project's own back-end checks (`make check-backend`), then `signoff run signoff/sfe.toml` |
| `make place` | synthesis, floorplan, pins, scan flops, power grid, placement and their reports |
| `make stitch cts route finish gds` | scan stitching, clock tree, routing, fill and final views, and the GDS |
| `make check-backend` | scan shift through every chain, the four-state simulation, clock skew at each corner, clock slew, SLVT share, utilization, and the stall and challenge slack at SS, on the final database |
| `make test-model` | the reference model's unit tests |
| `make test-mul` | the multiplier's unit bench on the model's vectors |
| `make test-m3` | the bench at MULTIPLIERS = 3, held to the goals |
| `make test-bench` | sign-off's design, bench, coverage and mutant checks |
| `make cases` | regenerates the bench's case files from the model |

`.ci/run` installs what is missing and runs `make ci`. `build/` is the
scratch folder; every result in it is rebuilt from committed files. The
stages rebuild by file date, so a fresh checkout reruns all of them.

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
(eleven runs, written from the specification) passes at both sizes.
Sign-off's coverage reads 99.6% of lines and branches, and its mutant draw
catches 29 of 30 overall and 19 of 20 in control logic. CI runs the
function checks with coverage, the bench at three multipliers, the flow
through global placement with its floorplan checks, and sign-off's early
run.

The back end runs from synthesis to a routed GDS: scan flops by odb and nine
chains stitched by location, a clock tree from the middle of the west edge
with the memories' clock gates beside the memories on the register tree and
the branches balanced by the project's own script, routing on M2 to M7 with
power on M8 and M9, fill, extraction and the GDS. Run R3
(`runs/r3_signoff.rst`) ran it on the present RTL and then the whole
sign-off: 25 checks passed, among them equivalence, the netlist against the
RTL, gate-level simulation, crossings, DRC, LVS, IR drop, clocks and the
constraints in both modes. Slack and electrical stand open with the figures
above, and the project's own back-end checks all passed.

R3 was not one uninterrupted `make signoff`: its route stage was killed
for lack of memory while another run's sign-off ran beside it and was
redone, and its sign-off was run by hand from a later commit whose only
change to sign-off's inputs is the reset ports' constraints. One clean
`make signoff` of the present commit has not been run. Run R2 (the frozen
RTL before the challenge change) is the other full pass on record
(`runs/r2_first_signoff.rst`).

Known weaknesses:

- Three kinds of sign-off miss stand open (see the table above). A repair
  stage on the extracted routed database mended all of them before routing
  in R3, but its detailed routing broke (907,961 violations at the start),
  so it is not in the flow. The route stage repairs slew on global-route
  estimates only, which extraction then exceeds on about 100 pins.
- One mutant of sign-off's draw survives in each set. A write-data bit of
  `u_basis_hi` is only read by jobs with m >= 23, which no short run reaches.
  `!frames_done` stuck at 1 in the issue decision is equivalent to the
  design, since `next_frame_issues_q` is low whenever `frames_done` is high,
  so no test can catch it.
- At two multipliers the bench decides when a result is surely due (for its
  check that no west credit is pulsed in a frozen cycle) from a rule that
  was derived partly by reading the RTL's credit pacing, not from the
  specification alone.
- The east credit inputs are not registered. At three multipliers (run P2)
  the last misses started there; at two they do not bind.
- The constraints set no clock-path transition limit, so `make
  check-clock-slew` reports the tree's slews without judging them. The
  memories' clock gates hang on leaf buffers' input nets, and their clock
  pins see 128 to 135 ps of slew (run R2).
- The scan shift simulation gives the kit's flop models a 10 ps output delay
  in its own copy of them; without it, Icarus races along the clock tree.
- DRC ran on 68 of the die's 338 windows, as sign-off draws them. The memory
  SRAM views are typical only, so paths through them and the power and IR
  figures are estimates.
- The Makefile does not yet build the hand-off views (LEF and Liberty), and
  the stages rebuild by file date, so a fresh checkout reruns every stage.
- The flow scripts repeat some helper procedures (clock tree, stitching,
  route and finish stages).

Open items are listed in `signoff/pending` with their figures.
