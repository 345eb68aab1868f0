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

<img src="runs/r6_routed.png" width="180" alt="Routed design, cells coloured by unit">

The picture is the routed design of run R6 (cells coloured by unit: M0
red, M1 orange, the ingress blue, the round polynomial green, the leaf
packer pink along the east edge, the memories dark grey across the south
end; fill cells are not drawn).

**The design is not signed off.** Run R6 took it through routing, a repair
of the extracted routed wires, the GDS, the hand-off views and the whole
sign-off: one setup path at SS misses by 14.4 ps, and one port register's
clock is 0.7 ps over the port skew limit. Every other check passed, hold
and slew included. Both misses stand open in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, `func`, 5% OCV, 28 ps uncertainty | 937.5 ps, setup slack >= 0 | -14.4 ps on 1 of 21,865 endpoints (sign-off, extracted); -72.9 ps before the repair of the routed wires | R6, R4 |
| Hold, both modes, every corner | >= 0 | +4.5 ps at FF, +10.4 ps at TT, +13.9 ps at SS | R6 |
| Slew, capacitance and fanout | Liberty's limits | clean at every corner (94 slew misses before the repair) | R6, R4 |
| Clock port skew of `core_clk` | <= 46.9 ps (5% of the period) | 47.5 ps on 1 of 3,928 port registers | R6 |
| Multipliers | 2 to 3, nearest 50,000 placed cells | 2 (80,945 placed cells after routing, 60,680 synthesized) | R6 |
| Fold rate, pairs per cycle scaled to 3 multipliers | >= 0.99 | 1.004 (0.6693 pairs per cycle at 2 multipliers); 1.0026 at 3 | bench, workload run |
| East latency without stalls | <= 8 cycles | 7 (7 at 3) | bench, workload run |
| North latency without stalls | <= 10 cycles | 9 (9 at 3) | bench, workload run |
| Utilization at the floorplan | 53% | 53.02% (61.88% after routing) | R6 |
| Outline | 2:1, long edges west and east | 127.98 um x 255.96 um (32,757.9 um2) | R6 |
| Clock skew of `core_clk` | <= 80 ps | 69.7 ps at SS, 65.6 ps at FF (project script) | R6 |
| SLVT share | <= 25% of cells | 17.2% | R6 |
| IR drop | <= 3% | 1.04% (7.3 mV) at the workload's power, 3 mW for each memory; an estimate, since the memories have a typical view only | R6 |
| Stall enable, worst setup slack at SS | reported | +28.5 ps (to every endpoint and to the clock gate enables) | R6 |
| Challenge broadcast, worst setup slack at SS | reported | +564.5 ps | R6 |
| DRC and LVS | clean | DRC 0 violations, LVS clean | R6 |
| Sign-off | SIGNOFF PASS | `SIGNOFF FAIL`: 25 checks passed, slack and clocks failed with an empty pending list; both now stand open | R6 |

The bench figures come from `signoff run signoff/sfe.toml --only bench`,
whose workload run prints the FIGURE lines. `make test-m3` builds the same
bench at MULTIPLIERS = 3 and holds it to the same goals.

## RTL freeze

The RTL was frozen at commit `d3228d1`, after the change that placement run
P4 called for (the on-chip beat select from registered copies). It was
changed once after the freeze, at commit `9b9fb18`, because the clock tree
stage of run R2 reported the challenge capture's clock gate enable, driven
from `north_chal_valid`, at -111 ps (`runs/r2_first_signoff.rst`). The
challenge is now captured through the register's input select. It was
changed a second time, in `rtl/sfe_pkg.sv`, because sign-off of run R6
reported the worst setup path at SS from `odd_select_copy[3]` through the
select's buffer tree to `multiplier[0].operand_b_q[121]` (-14.4 ps,
`runs/r6_eco.rst`): each copy of the on-chip beat select drove 64 beat bits
across the datapath, so SELECT_COPIES went from 8 to 16 and each copy now
drives 32. The latencies and the bench are unchanged. Any further RTL change
needs a reason from a report, a review or a failing test.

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
| `make signoff` | everything from the RTL to a routed GDS in `build/sfe`, the hand-off views, the project's own back-end checks (`make check-backend`), then `signoff run signoff/sfe.toml` (`SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`) |
| `make place` | synthesis, floorplan, pins, scan flops, power grid, placement and their reports |
| `make stitch cts route eco finish gds` | scan stitching, clock tree, routing, the repair of the extracted routed wires (ECO), fill and final views, and the GDS |
| `make views` | the hand-off views in `build/sfe/views`: GDS, abstract (LEF), timing models at SS and FF (Liberty), netlist, SPEF, the constraints by mode and the east edge's pin order |
| `make check-backend` | scan shift through every chain, the four-state simulation, clock skew at each corner, clock slew, SLVT share, utilization, and the stall and challenge slack at SS, on the final database |
| `make test-model` | the reference model's unit tests |
| `make test-mul` | the multiplier's unit bench on the model's vectors |
| `make test-m3` | the bench at MULTIPLIERS = 3, held to the goals |
| `make test-bench` | sign-off's design, bench, coverage and mutant checks |
| `make cases` | regenerates the bench's case files from the model |

`.ci/run` installs what is missing and runs `make ci`. `build/` is the
scratch folder; every result in it is rebuilt from committed files. Each
flow stage depends on a stamp in `build/sfe/stamps` that holds a digest of
its inputs (its scripts, the settings, the RTL for synthesis, the thread
count) and of the stamp of the stage before it (`scripts/stamp.sh`). A stage
reruns only when that content changes, whatever the files' dates, so a
fresh checkout reruns only the changed stages and those after them. An
empty `build/` builds everything.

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
power on M8 and M9, a repair of the extracted routed wires (`flow/eco.tcl`)
that routes the block again from the same guides, fill, extraction, the GDS
and the hand-off views.

Run R4 (`runs/r4_signoff.rst`) is one uninterrupted `make signoff` from a
fresh clone with an empty build, at the commit before the repair stage: 25
checks passed, and it missed setup by 72.9 ps, hold by 6.8 ps and the slew
limit on 94 pins, all on wires that only extraction showed. Runs R5 and R6
(`runs/r5_eco.rst`, `runs/r6_eco.rst`) ran `make signoff` at later commits
on a build that held R4's stages through routing, whose inputs had not
changed, so they ran the repair stage onward. R5 removed every hold, slew
and capacitance miss; R6 is the present result above. The repair stage
has since been given an estimate for the nets it changes (commit
`70b4906`), which R6 showed it lacked; that change has run only to the
router's start, and a `make signoff` with it has not been run.

Known weaknesses:

- One setup path at SS stands open (see the table above). The repair stage
  routes every net again (about 50 minutes and 31 GB), because the router
  cannot keep the other nets' wires (`runs/r5_eco.rst`); paths move between
  the repair and the new routes, by 44 ps in R6, where the nets that the
  resizer changed were timed without an estimate of their wires.
- The route stage's own repair works on global-route estimates, which
  extraction exceeded by up to 74 ps of setup in R4, so the flow depends on
  the repair stage after routing.
- Hold at TT came out at +0.8 ps in R4 before the repair: the flow loads and
  repairs the slow and fast corners only.
- One mutant of sign-off's draw survives in each set. A write-data bit of
  `u_basis_hi` is only read by jobs whose increments reach basis word 256,
  which needs m >= 23 and R >= 18. The shortest such job streams 25.2
  million beats, about 33.5 million cycles at two multipliers and some 300 s
  of bench simulation, against 40 s for all runs together, so no bench run
  can catch it. `!frames_done` stuck at 1 in the issue decision is
  equivalent to the design, since `next_frame_issues_q` is low whenever
  `frames_done` is high, so no test can catch it.
- The bench's check that no west credit is pulsed in a frozen cycle takes
  its rule for a surely due result from the interface's section Due
  results. At two multipliers the rule rests on `FRAME_READY`, which the
  interface states from the engine's credit pacing and the specification
  does not fix, so the check holds the RTL to the interface only. The check
  is one-sided, and the runs also pass with `FRAME_READY` = 2.
- The fold rate takes out every held-back cycle, including those in which a
  beat arrived (25 at three multipliers), so it reads 1.0026 at three. With
  those cycles counted it would be 0.9865, below the 0.99 target
  (`runs/sustained.rst`).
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
- The stages rebuild by file date, so a fresh checkout reruns every stage.
- The flow scripts repeat some helper procedures (clock tree, stitching,
  route and finish stages).

Open items are listed in `signoff/pending` with their figures.
