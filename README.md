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

<img src="runs/r7_routed.png" width="180" alt="Routed design, cells coloured by unit">

The picture is the routed design of release run R7 (cells coloured by unit:
M0 red, M1 orange, the ingress blue, the round polynomial green, the leaf
packer pink along the east edge, the memories dark grey across the south
end; fill cells are not drawn).

**Release 1.0 is not signed off.** Its flow is commit `f56948d`. Release run
R7 (`runs/r7_release.rst`) built the block from a fresh clone with an empty
`build/` at `37d5620`, whose stages through the repair of the routed wires
are those of `f56948d` by their content stamps. Runs R8 and R9 added the
hold stage on R7's repaired database. R9's sign-off, the best so far,
fails one target: the die is 33,173.7 um2, over the outline fixed at the
RTL freeze (32,757.8 um2), because the second RTL change (16 copies of the
beat select) added 217 um2 of logic and the floorplan sizes the die at 53%
utilization. Every timing, clock, electrical, DRC and LVS check passes on
R9. The open item stands in `signoff/pending`. The release sign-off
(`--release`, on R9's build) gave `SIGNOFF FAIL sfe (not signed off): 27
passed; failed: goals`.

## Targets and results

Figures are sign-off's on R9's database unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, `func`, 5% OCV, 28 ps uncertainty | 937.5 ps, setup slack >= 0 | +11.5 ps (sign-off, extracted); +101.8 ps at TT, +156.3 ps at FF | R9 |
| Hold, both modes, every corner | >= 0 | +16.9 ps at SS, +13.7 ps at TT, +6.1 ps at FF (-3.3 ps at FF in R7, before the hold stage) | R9, R7 |
| Slew, capacitance and fanout | Liberty's limits | clean at every corner (two slew pins 7 ps over at SS in R7 and R8) | R9 |
| Clock port skew of `core_clk` | <= 46.9 ps (5% of the period) | 26.0 ps at SS | R9 |
| Multipliers | 2 to 3 | 2 (81,848 placed cells after routing, 63,379 synthesized) | R9 |
| Fold rate, pairs per cycle scaled to 3 multipliers | >= 0.99 | 1.004 (0.6693 pairs per cycle at 2 multipliers); 1.0026 at 3 | bench, workload run |
| East latency without stalls | <= 8 cycles | 7 (7 at 3) | bench, workload run |
| North latency without stalls | <= 10 cycles | 9 (9 at 3) | bench, workload run |
| Utilization at the floorplan | 53% | 53.01% (61.39% after routing) | R7 |
| Outline | 127.98 um x 255.96 um (32,757.8 um2), fixed at the RTL freeze | **missed**: 128.79 um x 257.58 um (33,173.7 um2) | R9 |
| Clock skew of `core_clk` | <= 80 ps | 56.8 ps at SS, 36.2 ps at FF (project script); 55.0 ps (sign-off) | R7, R9 |
| SLVT share | <= 25% of cells | 20.1% | R7 |
| IR drop | <= 3% | 2.40% (16.8 mV) on VDD at the workload's power, 3 mW for each memory; an estimate, since the memories have a typical view only | R9 |
| Power on the workload | reported | 42.6 mW at TT, an estimate | R9 |
| Stall enable, worst setup slack at SS | reported | +51.1 ps (to every endpoint and to the clock gate enables) | R9 |
| Challenge broadcast, worst setup slack at SS | reported | +586.7 ps | R9 |
| DRC and LVS | clean | DRC 0 violations, LVS clean | R9 |
| Sign-off | SIGNOFF PASS | `SIGNOFF FAIL`, goals only (die area) | R9 |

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
drives 32. The latencies and the bench are unchanged, and R7 closed that
path (+11.5 ps). The change also added 2,699 cells and 217 um2 of logic,
which grew the die past the frozen outline (see Status). Any further RTL
change needs a reason from a report, a review or a failing test.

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
| `make stitch cts route eco hold finish gds` | scan stitching, clock tree, routing, the repair of the extracted routed wires (ECO), the hold stage's threshold voltage swaps, fill and final views, and the GDS |
| `make views` | the hand-off views in `build/sfe/views`: GDS, abstract (LEF), timing models at SS and FF (Liberty), netlist, SPEF, the constraints by mode and the east edge's pin order |
| `make check-backend` | scan shift through every chain, the four-state simulation, clock skew at each corner, clock slew, SLVT share, utilization, the stall and challenge slack at SS, and the views check, on the final database |
| `make check-views` | the hand-off views against the final database: the abstract's outline, pins, edges and east pin order, each timing model's port arcs against flat timing at its own corner (within 5 ps), and the netlist read with its parasitics |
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
| `doc/` | the specification, the interface, the design review and the integration guide for the chip team |
| `flow/` | ORFS settings, the constraints by mode and the Tcl stages |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Status

The RTL of every unit is at full size, and MULTIPLIERS = 2, the smallest
accepted pool, is built. The self-checking bench (eleven runs, written from
the specification) passes at both sizes. Sign-off's coverage reads 99.6% of
lines and branches, and its mutant draw catches 29 of 30 overall and 19 of
20 in control logic. CI runs the function checks with coverage, the bench
at three multipliers, the flow through global placement with its floorplan
checks beside them, and sign-off's early run; a dry run of `.ci/run` in a
fresh clone at `8ae1607`, with an empty HOME and a release run beside it,
took 1,134 s.

The back end runs from synthesis to a routed GDS: scan flops by odb and nine
chains stitched by location, a clock tree from the middle of the west edge
with the memories' clock gates beside the memories on the register tree and
the branches balanced and trimmed by the project's own script, routing on
M2 to M7 with power on M8 and M9 and a repair at global routing on layer
values fitted to extraction (`flow/rc.tcl`, `runs/correlation.rst`), a
repair of the extracted routed wires (`flow/eco.tcl`) at SS, TT and FF
that routes the block again from the same guides, threshold voltage swaps
that mend the slew and hold misses left after that route without changing
a wire (`flow/hold_vt.tcl`), fill, extraction, the GDS, the hand-off views
and their check. Each stage reruns only when the content of its inputs
changes.

Run R7 (`runs/r7_release.rst`) is one `make signoff` from a fresh clone
with an empty build, 171 minutes to the sign-off, which stopped because it
does not take `--release` with `--record`; its sign-off ran again with
`--record` alone and failed hold at FF by 3.3 ps, slew on two pins and the
die area. R8 and R9 ran the hold stage and the rest on R7's stages. An
incremental route after the repair was tried four ways and was neither
clean nor faster than routing every net (`runs/eco_incremental.rst`).

Known weaknesses:

- The die misses the outline fixed at the RTL freeze (see above). Holding
  the frozen outline with 16 select copies would start the floorplan at
  53.7% utilization, outside the 53 +/- 0.5% that the floorplan check holds,
  so the next run needs either the 8 copies of the freeze, with R6's setup
  path closed another way, or an outline that the specification changes.
- The repair of the routed wires routes every net again (about 50 minutes
  and 31 GB), so slack and slew move after it: setup by 7.1 ps and hold at
  FF by 11.4 ps in R7. The hold stage mends what is left by threshold
  voltage alone, which cannot mend a miss that needs a wire.
- The estimate at global routing misses coupled bundles of long M5 and M7
  wires by up to about 100 ps of setup (R4, R6); the fitted layer values
  do not see coupling (`runs/correlation.rst`).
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
  memories' clock gates hang on leaf buffers' input nets, where the tree's
  own buffers see up to 119.8 ps at SS, and their clock pins see up to
  110.2 ps (R7); sign-off's clock slew, at the registers' and memories'
  clock pins, is 42.8 ps. They are left there on purpose: each gate drives
  its memory through a BUFx12f beside it, so the memory's edge is sharp, and
  a gate on a leaf buffer's output would clock its memory a buffer later
  than the registers that feed and read it.
- The scan shift simulation gives the kit's flop models a 10 ps output delay
  in its own copy of them; without it, Icarus races along the clock tree.
- DRC ran on 68 of the die's 338 windows, as sign-off draws them. The memory
  SRAM views are typical only, so paths through them and the power and IR
  figures are estimates.

Open items are listed in `signoff/pending` with their figures.
