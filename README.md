# Hoopoe-SFE

Hoopoe-SFE (`sfe`) is the sumcheck and code-folding engine of a proof
accelerator, built as one ASAP7 hard macro that runs at 1.0667 GHz
(937.5 ps). Each round it folds a codeword of a binary-field foldable code,
folds a multilinear table and its equality weights with the previous
challenge, and accumulates the round's degree-2 sumcheck polynomial. All
arithmetic is in the 128-bit binary tower field, done by a pool of
pipelined Karatsuba tower multipliers. Six 256 x 128 SRAMs hold the
twiddle increments and, for the last eight rounds, the table, weights and
codeword.

Three sign-off levels are built from the same RTL:

| Level | Multipliers | `core_clk` | Fold rate | Outline | Configuration | Build | Hand-off views |
|---|---|---|---|---|---|---|---|
| `sfe` | 2 | 937.5 ps | two thirds of a codeword pair a cycle | 127.98 um x 255.96 um | `signoff/sfe.toml`, `design.json` | `build/sfe` | named `sfe` |
| `sfe3` | 3 | 937.5 ps | one codeword pair and half a table pair a cycle | 135.81 um x 271.62 um | `signoff/sfe3.toml`, `designs/sfe3.json` | `build/sfe3` | named `sfe3` |
| `sfe_1g2` | 2 | 833.3 ps | two thirds of a codeword pair a cycle | 129.06 um x 258.12 um | `signoff/sfe_1g2.toml`, `designs/sfe_1g2.json` | `build/sfe_1g2` | named `sfe_1g2` |

The top module is `sfe` at every level. `flow/levels.mk` gives each level
its define and its core period, which both SDC files read from the flow's
environment (`SFE_CORE_PERIOD_PS`) and sign-off from each mode's `vars` in
the level's configuration. `rtl/sfe.sv` takes the pool size from the define
`SFE_MULTIPLIERS` (2 when it is not set), which `designs/sfe3.json` and the
flow's `SFE_LEVEL=sfe3` set to 3. The speed grade `sfe_1g2` sets
`SFE_SPEED_GRADE_1G2`, which changes four rules inside the cycles
(specification, section Speed grade `sfe_1g2`) and nothing at a port.
`make LEVEL=sfe3 ...` or `make LEVEL=sfe_1g2 ...` runs any target for that
level. Ports, sides, the east pin order, memories, the latencies in cycles
and the port budgets in picoseconds are the same at every level.

**`sfe_1g2` is not signed off.** Its outline is fixed at 129.06 um by
258.12 um. Release run R24 of its frozen RTL routed with no violations and
met every estimate after the repair stage's repair (+7.9 ps of setup at SS,
+8.0 ps of hold at FF), but was lost with its machine before the repair's
reroute (`runs/t11_1g2_trials.rst`). The ring node's status mend since then
changed the RTL of every level; run R30 took the mended grade to its tree
(-3.9 ps of setup at SS, estimated, hold +6.4 ps at FF) and no further,
and run R34 repeated that tree on the current machine. Run R35 took it
on into detailed routing, whose first pass took 86 minutes and ended with
19,574 violations, and was stopped in the second pass, which would not
have ended in the time available (`runs/r32_r33.rst`). On this machine the
grade's detailed routing is far slower than `sfe`'s (about 93 minutes in
R33), and the cause has not been found. The grade needs a release run of its own (more than six hours of
this machine), and release 1.3 is not made.

<img src="runs/r28_routed.png" width="180" alt="Routed design, cells coloured by unit">

The picture is the routed design of `sfe` in run R28, with the ring node's status mend; drawn from run R33's final DEF, it comes out byte for byte the same (cells coloured
by unit: M0 red, M1 orange, the ingress blue, the round polynomial green,
the ring node olive, the leaf packer pink along the east edge, the memories
dark grey across the south end; fill cells are not drawn).

**Release 1.0 is commit `1b2d420` (tag `v1.0`), and the block is signed
off in run R12:** `SIGNOFF PASS sfe: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults` (`runs/r12_release.rst`). R12 is
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--release` in a fresh clone of
`1b2d420` with an empty `build/`. Its first sign-off failed on a tool error
in the mutant check (`Text file busy`), and sign-off run again on R12's
build, with nothing rebuilt, passed.

**Release 1.1 is commit `1dc4033` (tag `v1.1`), and the block is signed
off in run R15:** `SIGNOFF PASS sfe: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults` (`runs/r15_release.rst`). R15 is `make
signoff NUM_CORES=8 SIGNOFF_ARGS=--release` in a fresh clone of `1dc4033`
beside the lock with an empty `build/`, so sign-off compared the lock and
the record as well. Release 1.1 takes back hold and balancing buffers: scan
chains ordered by the clock tree, a lower balancing target, hold margins
from measured drift and a hold stage that can clock a capturing branch
earlier. Its first build, run R13, left two hold misses at SS, and run R14,
R13's build from the hold stage on, wrote the record
(`runs/r13_release.rst`). R15's layout is R14's.

**Release 1.2 is commit `dabdc18` (tag `v1.2`), and both levels are
signed off at it:** `sfe` in run R21, `SIGNOFF PASS sfe: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`, and `sfe3` in run
R22, `SIGNOFF PASS sfe3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (`runs/r21_r22_release.rst`). Each is one `make signoff
NUM_CORES=8 SIGNOFF_ARGS=--release` (`LEVEL=sfe3` for R22) in a fresh clone
of `dabdc18` beside the lock with an empty `build/`, so sign-off compared
the lock and the record as well: R21's figures lie within 2% of the `sfe`
rows that R14 wrote, and R22's of the `sfe3` rows that R20 wrote. Release
1.2 adds the derivative `sfe3` at the planned pool of three multipliers,
counts the fold rate by the exact held-back rule (the fold rates of 1.0 and
1.1 came from the old rule, which took out every cycle without an east
credit), and times the tree with its wires in every stage after the tree
stage. R22's stages repeated run R18 and, in the hold stage, run R20. The
two runs shared the machine, with detailed routing and sign-off of one
level kept apart from the other's (`SIGNOFF_WAIT`). The 1.2 changes moved
none of the record's 20 figures of `sfe` by more than 2% (a slack by more
than 2% of the period) from release 1.1's; the hold buffers fell by 2.5%,
from 4,956 to 4,831.

**The ring node's status mend is signed off at `sfe`, at commit
`baa60a0`, in run R28:** `SIGNOFF PASS sfe: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults` (`runs/r28_r30_release.rst`).
The mend (`2c39423`) discards the first status snapshot after a ring reset
and states the power-up reset order; it adds one register at every level.
R28 is `make signoff NUM_CORES=8` in a fresh clone of `baa60a0` beside the
lock with an empty `build/`, with sign-off itself run by hand as
`signoff run signoff/sfe.toml --release`, since the run's command line
also asked for `--record`, which the sign-off command refuses in a release
run. Sign-off compared the lock and the record (R21's `sfe` rows) and
passed both. A later run on R28's build with `--record` alone wrote R28's
figures into the `sfe` rows of `runs/signoff.csv`.

**`sfe` is signed off again in run R33, on the current bench:**
`SIGNOFF PASS sfe: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`, with `--release` (`runs/r32_r33.rst`). R33 laid `sfe`
out from an empty build on the machine of R32, in fresh clones of
`c89a0fe` and `f9dd095` (the RTL, constraints and flow of `baa60a0`), and
its sign-off ran as `make signoff LEVEL=sfe NUM_CORES=8
SIGNOFF_ARGS=--release` in a fresh clone of `0167e05` on the same build.
It repeated R28's layout: every figure of the record, of the back-end
checks and of `make integration-figures` equals R28's, except the power,
which sign-off now measures on the workload run whose east partners never
hold a credit (41.70 mW against R28's 41.60 mW), and the VDD rail's worst
point (the same 1.40%, 0.27 um away). Sign-off compared the lock and the
record (R28's rows) and passed both, and a later run on R33's build with
`--record` alone wrote R33's power into the `sfe` rows.

**R33's GDS breaks V8.S.1-2 at two places, which sign-off's DRC does not
read.** Under the M9 strap at x = 60.49 to 62.09 um, which straddles the
east edge of `u_code_even`'s halo, the core grid's rail stacks (M2 to M9)
on the rails at y = 59.13 and 76.41 um put two V8 cuts each beside the
memory grid's 14 x 14 array under an M8 strap: 16 pairs of V8 cuts 6.0 to
54.7 nm apart, against 57 nm, around (61.9, 59.1) and (61.9, 76.4) um
(picture `runs/grid_v8_crowded.png`: V8 red, M8 blue, M9 green). The
grid stage of the flow that made R33, built again at `5adc17b` and
streamed to GDS, holds them (`make check-cut-spacing`'s script, below);
no later stage draws or moves a V8 cut, since routing ends at M7.
Sign-off runs the kit's deck on 68 of the die's 338 windows, and none of
them covers these places. The `sfe` columns before R33 were not measured.
The grid stage now removes a supply via whose cuts crowd a larger via's
where straps of its net hold both of its layers (`flow/pdn_cuts.tcl`): at
`sfe` it removes the two rail stacks' top vias, and it removes none at
`sfe3` or `sfe_1g2`. `make check-cut-spacing`, one of the back-end checks,
measures every two cuts of a layer on V1 to V9 over the whole die
(`scripts/cut_spacing.py`). `sfe` was signed off with the mend in run R36
(`runs/r36_cut_spacing.rst`), whose GDS still held 21 M4.S.3 gaps (below).
**`sfe` is signed off in run R37, with the grid mend and the tips stage:**
`SIGNOFF PASS sfe: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`, with `--release`, at 16:11 UTC on 2027-01-01
(`runs/r37_tip_patches.rst`). R37 is R36's build taken on from its hold
stage with `make signoff LEVEL=sfe NUM_CORES=8 SIGNOFF_ARGS=--release` in
a fresh clone of `f130af7`, which adds the tips stage; the stamps kept
every stage up to the hold stage. R36 had laid `sfe` out from an empty
build on this machine, in a fresh clone of `9dc3a2d` up to the clock tree,
and taken it on at `8428a8c` (route and repair stages, with the M3
obstructions below) and `2678aee` (the hold stage, with its setup pass).
R37's sign-off figures: setup +4.0 ps at SS (`odd_select_copy[3]` to
`multiplier[0].operand_b_q[117]`), hold +9.0 ps at SS, +12.1 ps at TT and
+6.1 ps at FF, IR drop 1.42% (9.9 mV) on VDD and 0.78% on VSS, 41.71 mW on
the workload at TT, clock skew 45.9 ps and port skew 24.8 ps, the same as
R36's but for 1.7 um more wire (660,917 um); sign-off's DRC passed on its
68 windows, and it compared the lock and the record (R36's `sfe` rows,
written by a run with `--record` alone on R36's build) and passed both.
Sign-off's DRC run again on R37's GDS with 15 other seeds passed each
time; with the first draw they cover 229 of the 338 windows (every window
above y = 100 um but 12, and 33 of the 130 below it, where the memories stand).
R37's GDS passes `make check-metal-gaps` and meets every cut rule of V3 to
V9 over the whole die, but `make check-cut-spacing` fails on 2,005 V1
and 10,564 V2 pairs of cuts on diagonal neighbour points of the 36 nm
grid, 25.5 nm apart corner to corner. Both cuts of every pair have their
5 nm end-cap towards the other, so each pair meets V1.S.2's 23 nm and
breaks V1.S.1's 27 nm for cuts on parallel tracks that are not aligned.
They are a listed miss (below); no column before R36 was measured for
them.

**The route stage now keeps V1 and V2 cuts 27 nm apart corner to
corner, and the layout of that flow is not signed off yet.** The
technology LEF gives V1 and V2 only 18 nm, so the router put cuts on
diagonal neighbour points of the grid. The route stage adds the
design rule manual's 27 nm between cuts that do not face each other to the
loaded technology before pin access (`flow/cut_corners.tcl`, the same as
LEF 5.8's `SPACING 0.027 ADJACENTCUTS 1 WITHIN 0.027 NOPRL`), and the
database keeps it for the repair stage's routing. Run R38 took R36's build
up to the clock tree into a build of its own with that rule
(`runs/r38_cut_corners.rst`). Its route stage routed with no violation
(19,306 after the first pass, 0 after the eighth; 2 hours against R36's 1.5),
and its database passes `make check-cut-spacing`'s script over the whole
die (0 pairs on V1 to V9). Its repair stage routed again with no
violation and ended at -19.2 ps of setup at SS (R36: -1.9 ps), and its hold
stage's setup pass (four threshold voltage swaps) brought that to +3.9 ps,
with hold +6.2 ps at SS and +6.1 ps at FF (R37: +4.0, +10.4 and +6.1 ps).
Its tips stage, back-end checks and sign-off had not ended when this was
written (20:30 UTC on 2027-01-01). R37 remains the signed-off layout of `sfe`, made
by the flow before this rule (`1313273`).

**Metal gaps at short edges are measured by the project, since the deck
passes over them.** The deck's spacing rules on M2, M3, M8 and M9 keep or
drop a gap by the lengths of the edges around it, so that gaps at a
wire's end or a pad's tip go unread. `make check-metal-gaps`, one of the
back-end checks, merges M2 to M9 over the whole die and holds every gap
to the kit's design rule manual by the lengths or direction of its two
edges (`scripts/metal_gaps.py`; M1, which only the kit's cells draw, M4 to
M7 S.4 and S.5, and M8 and M9 S.5 to S.8 are not measured). The grid stage
of `sfe` passes it. The grid's rail stacks put a 142 x 34 nm pad on M3 at
each strap, and 5,160 of the 6,003 pads' east tips stand 19 nm from the
next M3 track, where M3.S.2 asks 25 nm and the router keeps 18; on the
flow's example design `gcd`, whose grid has the same pads, the check finds
8 such gaps of 21 nm in the flow's own GDS. The route stage now puts a
routing obstruction 7 nm larger than each supply shape on M3
(`flow/supply_tips.tcl`), and `gcd` routed with them has none of those
gaps. R33's routed GDS and the earlier columns' were lost with the
machine that made them and were not measured. R36 takes the obstructions
on from its route stage. R36's route stage, measured the same way, has no
gap under its rule on M2, M3 and M5 to M9, and 18 M4.S.3 gaps of 1 to 35 nm (against 40 nm) between
a signal wire's tip and an M4 rail stack pad's tip on the next track: the
160 x 24 nm pads sit on the rails, off M4's track grid, 42 nm across from
the next track's wires, and the router does not hold that rule against
them. Routing those nets again with an obstruction over each pad did not
converge on R36's hold stage, and R36's final GDS held 21 such gaps (1 to
35 nm). The tips stage (`flow/tips.tcl`), between the hold stage and
finish, now lengthens each such signal wire on its own track to 44 nm
past the pad's tip, so that the two share the run that M4.S.5 asks
instead of standing tip to tip (`scripts/tip_patches.py`; a patch keeps
40 nm along and 24 nm across from every other shape, or the gap is left
and printed). It patched all 21 in R37, and R37's GDS has no gap under its
rule on M2 to M9 (pictures `runs/r36_m4_tip_gap.png` and
`runs/r37_m4_tip_patched.png` of the same window: M4 blue, V3 orange, V4
red; the pad is the lower shape). Sign-off's DRC, which counts M4.S.3
among the rules that stock blocks break and does not judge it, had 11
M4.S.3 and 9 M4.S.4 markers on R36's windows and has none on R37's.

**The mend is signed off at `sfe3` too, in run R32:** `SIGNOFF PASS sfe3:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with
`--release` (`runs/r32_r33.rst`). R32 laid `sfe3` out from an empty
build in a fresh clone of `c89a0fe` (the RTL, constraints and flow of
`baa60a0`) up to its repair stage, and took it on from the hold stage in
a fresh clone of `f9dd095` on the same build, with `make LEVEL=sfe3
signoff NUM_CORES=8 SIGNOFF_ARGS=--release`; no flow input changed between
the two commits. Sign-off compared the lock and the record (R20's `sfe3`
rows) and passed both, and a later run on R32's build with `--record`
alone wrote R32's figures into the `sfe3` rows. No release has been
tagged at `baa60a0` or later.

## Targets and results

Figures are sign-off's, on R12's database for release 1.0, on R15's for
release 1.1, on R21's (`sfe`) and R22's (`sfe3`) for release 1.2 and
on R33's (`sfe`) and R32's (`sfe3`) with the ring node's status mend,
unless the row says otherwise. R36 and R37, which replace R33's layout
with the grid mend and the tip patches, are described above and in
`runs/r36_cut_spacing.rst` and `runs/r37_tip_patches.rst`; their figures
are not in this table. R33's column equals R28's, the first
sign-off of the mend at `sfe` (`baa60a0`), in every row but the power
(R28: 41.6 mW on the workload run with east holds).

| Target | Specification | 1.0: R12 at `1b2d420` | 1.1: R15 at `1dc4033` | 1.2 `sfe`: R21 at `dabdc18` | 1.2 `sfe3`: R22 at `dabdc18` | mended `sfe`: R33 at `f9dd095` | mended `sfe3`: R32 at `f9dd095` |
|---|---|---|---|---|---| --- | --- |
| Core clock at SS, `func`, 5% OCV, 28 ps uncertainty | 937.5 ps, setup slack >= 0 | +18.9 ps (`odd_select_copy[7]` to `multiplier[1].operand_b_q[92]`); +158.4 ps at TT, +216.6 ps at FF; `shift` +345.7 ps at SS | +7.9 ps (`odd_select_copy[3]` to `multiplier[0].operand_b_q[89]`); +154.4 ps at TT, +215.7 ps at FF; `shift` +346.6 ps at SS | +8.8 ps (`odd_select_copy[3]` to `multiplier[0].operand_b_q[89]`); +155.0 ps at TT, +215.6 ps at FF; `shift` +344.1 ps at SS | +20.7 ps (`east_wb_credit` to `u_ingress/stall_copy[3]`); +130.8 ps at TT, +182.7 ps at FF; `shift` +211.4 ps at SS | +2.1 ps (`odd_select_copy[7]` to `multiplier[1].operand_b_q[110]`); +151.1 ps at TT, +213.2 ps at FF; `shift` +371.6 ps at SS | +18.0 ps (`west_valid` to the clock gate enable of `u_ingress/buffer[2]`); +130.3 ps at TT, +191.8 ps at FF; `shift` +364.4 ps at SS |
| Hold, both modes, every corner | >= 0 | +3.0 ps at SS, +10.4 ps at TT, +3.1 ps at FF | +9.6 ps at SS, +9.8 ps at TT, +6.3 ps at FF | +7.2 ps at SS, +12.1 ps at TT, +6.8 ps at FF | +3.8 ps at SS, +10.9 ps at TT, +3.6 ps at FF | +5.7 ps at SS, +11.2 ps at TT, +6.0 ps at FF | +6.8 ps at SS, +8.2 ps at TT, +6.2 ps at FF |
| Slew, capacitance and fanout | Liberty's limits | clean at every corner, worst slew 258.1 ps at SS against 320 ps | clean at every corner, worst slew 272.2 ps at SS | clean at every corner, worst slew 270.9 ps at SS | clean at every corner, worst slew 261.0 ps at SS | clean at every corner, worst slew 241.1 ps at SS | clean at every corner, worst slew 287.2 ps at SS |
| Clock port skew of `core_clk` | <= 46.9 ps (5% of the period) | 24.8 ps at SS | 27.5 ps at SS | 27.4 ps at SS | 19.3 ps at SS | 22.1 ps at SS | 23.5 ps at SS |
| Multipliers | 2 to 3 | 2 | 2 | 2 | 3 | 2 | 3 |
| Fold rate, pairs per cycle scaled to 3 multipliers | >= 0.99, at most the pool's capacity | 1.004 (0.6693 pairs per cycle at 2 multipliers); 1.0026 at 3 (bench, workload run, by the old held-back rule) | the same RTL and bench | 1.0000 (0.6667 pairs per cycle at 2 multipliers), by the exact rule (bench) | 1.0000 (1.0000 pairs per cycle at 3 multipliers), by the exact rule (bench) | 1.0000 (0.6667 pairs per cycle at 2 multipliers), by the exact rule, east partners that never hold (bench) | 1.0000 (1.0000 pairs per cycle at 3 multipliers), by the exact rule, east partners that never hold (bench) |
| East latency without stalls | <= 8 cycles | 7 (7 at 3) (bench) | the same | 7 (bench) | 7 | 7 (bench) | 7 (bench) |
| North latency without stalls | <= 10 cycles | 9 (9 at 3) (bench) | the same | 9 (bench) | 9 | 9 (bench) | 9 (bench) |
| Utilization at the floorplan | 53% | 53.02% (62.12% after routing) | 53.02% (59.87% after routing) | 53.02% (59.84% after routing) | 53.07% (59.59% after routing) | 53.01% (60.03% after routing) | 53.06% (59.56% after routing) |
| Outline | 127.98 um x 255.96 um (32,757.8 um2), fixed at the RTL freeze | 127.98 um x 255.96 um | the same | 127.98 um x 255.96 um | 135.81 um x 271.62 um, fixed at its own RTL freeze | 127.98 um x 255.96 um | 135.81 um x 271.62 um |
| Clock skew of `core_clk` | <= 80 ps | 62.0 ps at SS, 71.4 ps at FF (project script); 65.1 ps (sign-off) | 60.8 ps at SS, 64.7 ps at FF (project script); 58.6 ps (sign-off) | 62.5 ps at SS, 64.5 ps at FF (project script, with the memories); 58.3 ps (sign-off) | 45.9 ps at SS, 44.8 ps at FF (project script, with the memories); 47.0 ps (sign-off) | 49.9 ps at SS, 41.9 ps at FF (project script, with the memories) | 46.9 ps at SS, 48.1 ps at FF (project script, with the memories); 45.4 ps (sign-off) |
| SLVT share | <= 25% of cells | 17.1% | 19.4% | 19.4% | 19.6% | 19.0% | 19.6% |
| IR drop | <= 3% | 1.04% (7.3 mV) on VDD, 0.84% on VSS; an estimate, since the memories have a typical view only | 1.03% (7.2 mV) on VDD, 0.92% on VSS; an estimate | 1.03% (7.2 mV) on VDD, 0.92% on VSS; an estimate | 1.76% (12.3 mV) on VDD, 2.34% (16.4 mV) on VSS; an estimate | 1.40% (9.8 mV) on VDD, 0.78% (5.5 mV) on VSS; an estimate | 1.68% (11.7 mV) on VDD, 2.91% (20.4 mV) on VSS; an estimate |
| Power on the workload | reported | 42.2 mW at TT, an estimate | 41.6 mW at TT, an estimate | 41.5 mW at TT, an estimate; 58.4 pJ per folded codeword pair | 42.9 mW at TT, an estimate; 40.2 pJ per folded codeword pair | 41.7 mW at TT, an estimate, on the workload run without east holds; 58.6 pJ per folded codeword pair | 43.1 mW at TT, an estimate, on the workload run without east holds; 40.4 pJ per folded codeword pair |
| Stall enable, worst setup slack at SS | reported | +58.4 ps | +56.6 ps | +54.3 ps | +54.6 ps | +90.0 ps | +68.1 ps |
| Challenge broadcast, worst setup slack at SS | reported | +573.4 ps | +607.8 ps | +599.7 ps | +612.4 ps | +584.5 ps | +596.8 ps |
| DRC and LVS | clean | DRC 0 violations on sign-off's windows, LVS clean; the whole die not measured | DRC 0 violations on sign-off's windows, LVS clean; the whole die not measured | DRC 0 violations on sign-off's windows, LVS clean; the whole die not measured | DRC 0 violations on sign-off's windows, LVS clean; the whole die not measured | DRC 0 violations on sign-off's windows, LVS clean; **over the whole die V8.S.1-2 is broken**: 16 pairs of V8 cuts 6.0 to 54.7 nm apart at two places (measured on the grid stage of the same flow, from which no later stage changes V8) | DRC 0 violations on sign-off's windows, LVS clean; its grid stage holds no crowded cut pair over the whole die, and the routed GDS was not measured over it |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS` with `--release` (28 passed), on R12's build after a tool error in R12's first sign-off | `SIGNOFF PASS` with `--release` (29 passed, the lock and the record compared) | `SIGNOFF PASS` with `--release` (29 passed, the lock and the record compared) | `SIGNOFF PASS` with `--release` (29 passed, the lock and the record compared) | `SIGNOFF PASS` with `--release` (29 passed, the lock and the record compared) | `SIGNOFF PASS` with `--release` (29 passed, the lock and the record compared) |

Release 1.1 takes back the area and power that the back end spent on
buffers, with every target above held. Its own targets, measured on the
final database (`make cell-origin` for the buffer counts):

| Figure | 1.0: R12 | 1.1 target | 1.1: R15 |
|---|---|---|---|
| Hold buffers, the flow's and the resizer's | 14,270 | <= 5,000 | 4,956 (1,192 the flow's on scan inputs, 3,764 the resizer's) |
| Placed standard cells | 81,474 | <= 72,000 | 71,688 |
| Cell area | 11,526.2 um2 | <= 10,900 um2 | 10,798.3 um2 |
| Power on the workload at TT | 42.18 mW (clock network 3.15, combinational 13.59, sequential 5.13, memories 20.32) | lower | 41.57 mW (clock network 2.97, combinational 13.13, sequential 5.15, memories 20.32) |
| Insertion delay of `core_clk` at SS | 374.3 ps | lower | 349.6 ps |
| Hold at SS and FF | +3.0 / +3.1 ps | no thinner | +9.6 / +6.3 ps |

The bench figures come from `signoff run signoff/sfe.toml --only bench`,
whose workload run prints the FIGURE lines. `make test-m3` builds the same
bench at MULTIPLIERS = 3 and holds it to the same goals. Every column's figures come from
the bench as it stood at that column's commit. The workload run's east
partners have since stopped holding credits (`runs/workload_rule.rst`);
with that bench, sign-off's design, bench, coverage and mutant checks pass
at every level, with the fold rate, the latencies and the mutant survivors
unchanged. Sign-off's
gate-level simulation and the power on the workload, which read the bench
too, need a routed level. They have run with the new workload at `sfe`
in R33 and at `sfe3` in R32, and passed at both; the power figures of
those two columns come from it. Every other power figure above comes from
a workload run with east holds.

## RTL freeze

The RTL was frozen at commit `d3228d1`, after the change that placement run
P4 called for (the on-chip beat select from registered copies). It was
changed once after the freeze, at commit `9b9fb18`, because the clock tree
stage of run R2 reported the challenge capture's clock gate enable, driven
from `north_chal_valid`, at -111 ps (`runs/r2_first_signoff.rst`). The
challenge is now captured through the register's input select. It was
changed a second time at `e77d2e8`, because sign-off of run R6 reported
the worst setup path at SS from `odd_select_copy[3]` through the select's
buffer tree to `multiplier[0].operand_b_q[121]` (-14.4 ps,
`runs/r6_eco.rst`): SELECT_COPIES went from 8 to 16. That change added
2,699 cells and 217 um2 of logic and grew the die past the frozen outline,
while R9's sign-off found every path from the 16 copies at +110 ps or
more at SS. R6's miss had come from the repair stage's estimate of the
nets that it changed, which the fitted layer values and the repair's 40 ps
margin now cover, so the change was taken back at `8f488e8` and the RTL is
again that of the first change. With 8 copies the select's worst path met
setup by 18.6 ps in R10 (`runs/r10_closure.rst`). Any further RTL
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
| `make ci` | the test command: model tests, the multiplier unit bench, the twiddle and ingress unit benches in both variants, sign-off's lock, design, bench, coverage and mutant checks for `sfe`, sign-off's lock, design and bench checks for `sfe3` and `sfe_1g2`, the bench at three multipliers held to the goals, the power-up and ring reset status runs, the workload seed sweep and the rate probe (also on the speed grade), the cut spacing and metal gap checks' tests and the tip patches' tests, the flow of `sfe` through global placement with its checks, the floorplan check seen to fail on `sfe3`'s outline, and sign-off's early run on the placed design |
| `make signoff` | everything from the RTL to a routed GDS in `build/$(LEVEL)`, the hand-off views, the project's own back-end checks (`make check-backend`), then `signoff run signoff/$(LEVEL).toml` (`SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`); the route stage, the repair stage and sign-off each hold the machine's lock (`MACHINE_LOCK`, below) |
| `make path-classes` | sorts every setup endpoint at SS into classes (gate enables, stall and credits, beat select, twiddle, memories, multiplier stages, ports by side) on a stage database, the tree's by default (`PATH_CLASSES_DB`, `PATH_CLASSES_TIMING`) |
| `make place` | synthesis, floorplan, pins, scan flops, power grid, placement and their reports |
| `make stitch cts route eco hold tips finish gds` | scan stitching, clock tree, routing, the repair of the extracted routed wires (ECO), the hold stage's threshold voltage swaps (setup paths under the floor, slew and hold), the tips stage's patches of M4 and M5 wire tips beside the supply pads' tips, fill and final views, and the GDS |
| `make views` | the hand-off views in `build/$(LEVEL)/views`, each named after the level: GDS, abstract (LEF), timing models at SS and FF (Liberty), netlist, SPEF, the constraints by mode and the east edge's pin order |
| `make check-backend` | scan shift through every chain, the four-state simulation, clock skew at each corner, clock slew, SLVT share, utilization, the stall and challenge slack at SS, the cut spacing and the metal gaps over the whole die, the views check and the count of cells by origin, on the final database and GDS |
| `make check-cut-spacing` | measures the gap between every two cuts of a layer on V1 to V9 over the whole die of `build/$(LEVEL)/6_final.gds`, Euclidean, against the kit's spacing rules (V1 to V3 18 nm facing and 27 nm corner to corner, 30 nm where neither cut has a 5 nm end-cap of the metal above towards the other, V4 and V5 33, V6 and V7 45, V8 and V9 57), and counts the pairs under 27 nm whose cuts both have one; it fails on a crowded pair or a cut that is not a rectangle, and cannot pass without cuts (`scripts/cut_spacing.py`, report in `build/$(LEVEL)/reports/cut_spacing.txt`) |
| `make check-metal-gaps` | merges M2 to M9 over the whole die of `build/$(LEVEL)/6_final.gds` and holds every gap, at short edges and corners too, to the spacing that the kit's design rule manual gives for the two facing edges (M2 and M3 S.1 to S.6 by edge lengths of 24 and 36 nm, M4 to M7 S.1 to S.3 by direction and adjacent tracks, M8 and M9 S.1 to S.4 by edge lengths of 60 and 80 nm); it fails on a gap under its rule, and cannot pass without shapes on a layer (`scripts/metal_gaps.py`, report in `build/$(LEVEL)/reports/metal_gaps.txt`) |
| `make cell-origin` | counts the final database's cells by origin and by the stage that added them, and the hold buffers by endpoint group, into `build/sfe/reports/cell_origin.txt`; it fails on a cell that fits no class or a missing stage database |
| `make check-views` | the hand-off views against the final database: the level's name in every view and no other level's, the abstract's outline, pins, edges and east pin order, each timing model's port arcs against flat timing at its own corner (within 5 ps), and the netlist read with its parasitics |
| `make integration-figures` | prints every figure of `doc/integration.rst` for the level from the final database, its views and logs, and the sign-off report in `SIGNOFF_REPORTS` (default `build/signoff/$(LEVEL)`), and fails on any figure that it cannot find |
| `make test-model` | the reference model's unit tests |
| `make test-mul` | the multiplier's unit bench on the model's vectors |
| `make test-twiddle` | the twiddle generator's unit bench with both basis memories, on the model's vectors (`make test-twiddle-1g2` for the speed grade's generator) |
| `make test-ingress` | the ingress buffer's unit bench: the fabric against the credits, queued beats read from every entry (`make test-ingress-1g2` for the speed grade's ingress) |
| `make test-m3` | the bench built with `SFE_MULTIPLIERS=3`, held to the goals (`scripts/bench_size.sh`) |
| `make test-power-up` | the bench's power-up bring-up at the reset minimum in both release orders, and the ring reset status test in the order that sign-off's list leaves out, at two and three multipliers |
| `make test-workload-seeds` | the workload run at seeds 1 to 50 at two and three multipliers, and at seeds 53 and 97 at three and 130 at two, each held to the fold rate's limits by the bench |
| `make test-rate-probe` | the held-back rule against the engine's stall, in a copy of the bench that reads it, at workload seeds 1 to 200 at both pool sizes (`tests/rate_probe.py`; `make test-rate-probe-1g2` for the speed grade's stall merge at its pool of two) |
| `make test-cut-spacing` | the cut spacing check on small layouts that the test draws: rules met to the nanometre and broken by one, facing and corner to corner with and without end-caps, inside a placed cell, overlapping and non-rectangular cuts, and inputs it cannot read (`tests/test_cut_spacing.py`) |
| `make test-tip-patches` | the tips stage's patch list on small layouts that the test draws: wires short of a pad's tip on either side, one 40 nm off, a shape in the patch's way and a gap between two signal wires (`tests/test_tip_patches.py`) |
| `make test-metal-gaps` | the metal gap check on small layouts that the test draws: each measured rule met to the nanometre and broken by one, a notch, a placed cell, and inputs it cannot read (`tests/test_metal_gaps.py`) |
| `make test-bench` | sign-off's design, bench, coverage and mutant checks |
| `make cases` | regenerates the bench's case files and the unit benches' vectors from the model |

Several levels can be built on one machine at once, in separate shells
or clones, for example `make LEVEL=sfe signoff`, `make LEVEL=sfe3 signoff`
and `make LEVEL=sfe_1g2 signoff` side by side. Detailed routing of `sfe3`
peaked at 35.2 GB of the machine's 47 GB (R22), so the route stage, the
repair stage and sign-off each hold an exclusive `flock` on
`MACHINE_LOCK` (default `/tmp/hoopoe-sfe-machine.lock`, empty to turn it
off), and a build waits there until no other holds it. Synthesis,
placement and the tree of one level then run beside another's routing.
`scripts/heavy.sh` logs when a stage took the lock and how long it held it.
In sequence, release 1.2's runs took about 190 minutes for `sfe` and 290
for `sfe3` from an empty build. Run R28 of `sfe` took 380 minutes on a
slower machine, its two detailed routes about two hours each. On the
machine of runs R32 and R33, `sfe3` takes about eight and a half hours
from an empty build (the route stage 160 minutes, the repair stage about
140, sign-off 41), and `sfe` about six and a half (the route stage 121
minutes, the repair stage about 122, the back-end checks 24 and
sign-off 28). With the cut corner rule, R38's route stage took 154
minutes, its detailed routing 120, beside three sign-off DRC runs; the
tips stage takes about a minute.

`.ci/run` installs what is missing and runs `make ci`. `build/` is the
scratch folder; every result in it is rebuilt from committed files. Each
flow stage depends on a stamp in `build/$(LEVEL)/stamps` that holds a digest of
its inputs (its scripts, the settings, the RTL for synthesis, the thread
count, the level) and of the stamp of the stage before it (`scripts/stamp.sh`). A stage
reruns only when that content changes, whatever the files' dates, so a
fresh checkout reruns only the changed stages and those after them. An
empty `build/` builds everything.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; the top is `rtl/sfe.sv` |
| `tb/` | the self-checking testbench, written from the specification |
| `model/` | the Python reference model, its tests and the case generator |
| `tests/` | case files (`tests/cases`), the unit benches, simulation models of the clock gate and memory for the project's own simulations, the rate probe, the cut spacing and metal gap checks' tests and the tip patches' tests |
| `doc/` | the specification, the interface, the design review and the integration guide for the chip team |
| `flow/` | ORFS settings, the constraints by mode and the Tcl stages |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Status

The RTL of every unit is at full size, and both accepted pools are built:
`sfe` at two multipliers and `sfe3` at three. The speed grade `sfe_1g2`
has been routed in detail in trial R23 and release run R24
(`runs/t11_1g2_trials.rst`). With the grade's changes in the RTL, `sfe`
and `sfe3` synthesized to release 1.2's netlists, equal but for source
attributes (`scripts/netlist_compare.py` against the netlists of R21 and
R22). The ring node's status mend since then adds one register at every
level; `sfe` with it is signed off in runs R28 and R33 (60,691
synthesized cells against R21's 60,680). The self-checking bench
(twelve runs in sign-off's list, written from the specification) passes at
every level, and `make test-power-up` runs the power-up bring-up in both
release orders and the ring reset status test in its other order.
Sign-off's coverage reads 99.6% of lines and branches at both levels, and
its mutant draw catches 29 of 30 overall and 19 of 20 in control logic at
both. CI runs the function checks with coverage and mutants for `sfe`, the
lock, design and bench checks for `sfe3` and `sfe_1g2`, the bench at three
multipliers, the power-up and ring reset runs at two and three
multipliers, the twiddle and ingress unit benches in both variants, `sfe`'s
flow through global placement with its floorplan checks beside them, the
floorplan check held to `sfe3`'s outline (which must fail), and sign-off's
early run. CI leaves out the flow of `sfe3` and `sfe_1g2`, their coverage
and mutants, and every stage after global placement at any level: those
run in `make LEVEL=... signoff`. A dry run of `.ci/run` in a fresh clone of
`baa60a0` with an empty HOME passed 14 steps in 2,282 s, beside the
detailed route of run R28 at eight threads on a machine that ran the flow's
stages 1.5 to 3 times slower than release 1.2's machine (`deab2f3`'s took 1,855 s beside a detailed
route on the machine before). The last landing on record took 1,246 s on
the CI machine.

The back end runs from synthesis to a routed GDS: scan flops by odb and nine
chains stitched by location, a clock tree from the middle of the west edge
with the memories' clock gates beside the memories on the register tree and
the branches balanced and trimmed by the project's own script, the chains
then ordered leaf by leaf of the built tree (`flow/scan_order.tcl`), routing on
M2 to M7 with power on M8 and M9, V1 and V2 cuts kept 27 nm apart corner
to corner (`flow/cut_corners.tcl`), and a repair at global routing on layer
values fitted to extraction (`flow/rc.tcl`, `runs/correlation.rst`), a
repair of the extracted routed wires (`flow/eco.tcl`) at SS, TT and FF
that routes the block again from the same guides, threshold voltage swaps
that mend the slew and hold misses left after that route without changing
a wire, on the data path or on the capturing clock branch
(`flow/hold_vt.tcl`), patches that lengthen M4 wire tips beside the rail
stack pads' tips (`flow/tips.tcl`), fill, extraction, the GDS, the hand-off views
and their check. Each stage reruns only when the content of its inputs
changes.

Run R10 (`runs/r10_closure.rst`) is one `make signoff` from a fresh clone
with an empty build at `8f488e8`, 180 minutes to the sign-off's verdict,
which failed slew at SS on six loads of one ring input net that the repair
stage's new route had lengthened. R11 repaired slew to 1 / 1.65 of the
limit in the repair stage, from R10's measured growth, and passed. R12
(`runs/r12_release.rst`) is one `make signoff` with `--release` from a fresh
clone with an empty build at `1b2d420`, whose flow is R11's by content:
205 minutes, every check passed but the mutant check, which the sign-off
command could not start (a tool error), and sign-off on R12's build again
gave the verdict above. Trials T1 to T4 (`runs/r13_trials.rst`) judged
the 1.1 changes at the clock tree stage and global route, and R13 and R14
(`runs/r13_release.rst`) are their first build to GDS. R15
(`runs/r15_release.rst`) is release 1.1's run from a fresh clone with an
empty build, 164 minutes to the verdict. Runs R7
to R9 (`runs/r7_release.rst`) had the 16 select copies and the larger die.
An incremental route after the repair was tried four ways and was neither
clean nor faster than routing every net (`runs/eco_incremental.rst`).
Trials T5 to T9 (`runs/t5_sfe3_trials.rst`) placed `sfe3` and built its
tree, which fixed its RTL freeze and outline, and R17
(`runs/r17_sfe3.rst`) is its first build to sign-off. Trial T10
(`runs/t10_sfe3_grid.rst`) found the cause of R17's IR drop and chose the
grid change, and R18 to R20 (`runs/r18_sfe3.rst`) built `sfe3` with it. R21 and R22
(`runs/r21_r22_release.rst`) are release 1.2's runs of both levels, each
from a fresh clone of `dabdc18` with an empty build. R28 to R30
(`runs/r28_r30_release.rst`) lay out the ring node's status mend: R28
signs off `sfe`, and R29 and R30 took `sfe3` and `sfe_1g2` to their trees.
R31 was lost with its machine, and R32 and R33 (`runs/r32_r33.rst`) laid
the mend out again on a new machine: R32 signs off `sfe3`, R33 signs
off `sfe` again with the current bench, R34 took `sfe_1g2` to its tree
again, and R35 took it into detailed routing, where it was stopped.

Known weaknesses:

- `sfe3`'s IR drop is 2.91% on VSS at the west end of the top cell row
  in R32, 0.09 points under the limit, which leaves the chip's grid
  almost nothing of the 3% on that rail (R22: 2.34%). Every point above
  15 mV lies in the top row west of the first VSS strap on M9
  (x = 12.69 um). The challenge's input buffers there draw 2.6 times
  `sfe`'s current, since each bit loads three multipliers. Trial T10 had
  estimated 1.60% on VSS on R17's placement; R18's placement gave more,
  and R32's (after the mend, on the workload without east holds) more
  again. Trial T15 (`runs/t15_sfe3_vss_drop.rst`) ran sign-off's power
  and IR checks on R32's database with the earlier workload (east holds)
  and read the same 2.91%: the placement raised it, not the workload. In
  R32 the placer put 39 of the challenge's input buffers in the top row
  west of that strap (62.7 uW on a rail that serves that row alone,
  against 26.6 uW in R17's top row). A mend needs the buffers kept off
  that stretch or a grid change there, and a new layout; neither has been
  run.
  Hold at FF rests on memory and ingress clock buffers taken to SLVT in
  the hold stage (+6.2 ps in R32).
- Sign-off of a level takes enough memory that a detailed route beside it
  was killed (R19). R21 and R22 shared the machine only because a script
  outside the project stopped R22's route stage at the start of detailed
  routing until R21's repair stage had ended; the most memory in use was
  then 36.9 GB of 47 GB, and the repair stage of `sfe3` peaked at 35.2 GB.
  The machine lock (`MACHINE_LOCK`) now keeps the route stage, the repair
  stage and sign-off of every build on the machine one at a time. It was
  seen to hold (`flock -n` on it failed while a route stage of `sfe_1g2`
  ran), and R28 of `sfe` was built under it beside R29 and R30 (the most
  memory in use, sampled every 30 s, was 32.2 GB of 47 GB, in R28's
  detailed routing).
- R12's own sign-off failed on a tool error: the mutant check could not
  start its first bench script (`Text file busy`), so its verdict was
  `SIGNOFF FAIL` with every other check passed. The verdict of 1.0 is that
  of sign-off run again on R12's build, with nothing rebuilt.
- Runs of 1.0's flow at the same thread count were not bit-exact: they
  parted at the clock tree stage's mirroring, whose order follows object
  addresses (`runs/r13_trials.rst`). A second clean run of `4b8a5dc`,
  whose build is not kept here, read setup at SS of +13.3 ps against R12's
  +18.9 ps, hold +8.2 / +13.3 / +3.8 ps at SS / TT / FF against +3.0 /
  +10.4 / +3.1 ps and 81,486 placed cells against 81,474. The stage now
  mirrors in a session of its own. R15, from an empty build at eight
  threads, gave the same DEF as R13 and R14 at every stage, and the same
  sign-off figures as R14, but the databases from global route on differ
  in bytes that the DEF does not hold, which were not identified. Other
  thread counts were not tried.
- Up to release 1.1, a stage that read the tree again timed it with no
  clock wires: it read the constraints while the clocks were still ideal,
  and the resizer gives an ideal clock's nets no wire parasitics. R15's
  tree so read was some 140 ps early against the tree stage's own timing,
  and hold at FF read -37.4 ps against +5.8 ps. Since `101007a` the clocks
  are propagated before the estimate and the tree's M5 clock wire values
  are set again on reading (`time_built_tree` in `flow/load.tcl`), and the
  two timings agree to 0.1 ps at every pin compared. The tree stage's own
  results do not change (its database is byte-equal), but the route
  stage's do, so 1.1's figures are not those of the current flow. R13 to
  R15's -74.6 ps at SS after detailed routing did not come from this: on
  that path, from `u_twiddle/read_high_q` to `multiplier[0].operand_a_q[117]`,
  extraction adds 84 ps to the data path that no estimate foresaw.
- The ring node's cells lie on both sides of the memory row, so its nets,
  and the ring inputs from the south edge, cross the row through the
  channels. Fenced in the strip (trial T4), the ring node kept its inputs
  short but sent its core-clock write port across the row instead, with a
  worse slew, so the fence was not taken, and the repair stage keeps its
  slew margin of 40%. A fence over the `ring_clk` cells alone (trials T7
  and T8 at `sfe3`, `runs/t5_sfe3_trials.rst`) stopped global placement
  with `RSZ-2008` when it was set before the placer, and when it was set
  after it the legalizer kept every other cell out of the strip, the ring
  ports' buffers included, so it was not taken either.
- Hold is +7.2 ps at SS and +6.8 ps at FF in R21 (+9.6 ps and +6.3 ps in
  R15), above the hold stage's margin of 6 ps. On the input ports of `west_data` it rests on faster leaf and
  balancing buffers of the capturing branches (15 of the hold stage's 19 swaps in R15), since the
  port buffers have no slower twin. Timed flat in the chip, a block's inner
  hold paths can read a few ps worse than alone.
- The repair of the routed wires routes every net again (about 50 minutes
  and 31 GB), so slack and slew move after it: setup by 13.4 ps and hold at
  FF by 14.5 ps in R11, and by 4.4 ps and 6.3 ps in R12. The hold stage
  mends what is left by threshold voltage alone, which cannot mend a miss
  that needs a wire.
- The estimate at global routing misses coupled bundles of long M5 and M7
  wires by up to about 100 ps of setup (R4, R6); the fitted layer values
  do not see coupling (`runs/correlation.rst`).
- Sign-off's mutant draw on `sfe_1g2` left entry 3's gate enable stuck at 0
  alive: the block's bench never reads a beat that waited in entry 3, since
  only east stalls make beats wait. The ingress unit bench (`make
  test-ingress`, `make test-ingress-1g2`) reads each entry some 4,950 times
  and fails on that mutant in both variants, but sign-off's mutant check
  runs the block's bench only and still counts it.
- One mutant of sign-off's draw survives in each set. A write-data bit of
  `u_basis_hi` is only read by jobs whose increments reach basis word 256,
  which needs m >= 23 and R >= 18. The shortest such job streams 25.2
  million beats, about 33.5 million cycles at two multipliers and some 300 s
  of bench simulation, against 40 s for all runs together, so no bench run
  can catch it. The twiddle unit bench (`make test-twiddle`) writes every
  basis word with both values of each bit and walks rounds from bases up
  to 511, checking the next operand against the model on every cycle. In a
  scratch copy with that bit stuck at 0 at the high memory's write data it
  failed with 4,401 mismatches, and with the bit stuck at 1, or stuck at 0
  in the low memory, it failed too. Sign-off's mutant check runs the
  block's bench only, so it still counts the mutant as a survivor.
  `!frames_done` stuck at 1 in the issue decision is
  equivalent to the design, since `next_frame_issues_q` is low whenever
  `frames_done` is high, so no test can catch it.
- The bench's check that no west credit is pulsed in a frozen cycle takes
  its rule for a surely due result from the interface's section Due
  results. At two multipliers the rule rests on `FRAME_READY`, which the
  interface states from the engine's credit pacing and the specification
  does not fix, so the check holds the RTL to the interface only. The check
  is one-sided, and the runs also pass with `FRAME_READY` = 2.
- The fold rate is counted from the ports by the held-back rule of the
  specification's section Measured figures, which takes a span cycle out
  when the fabric holds an unused credit and sends no beat. A beat that
  arrives while the engine is frozen for lack of an east credit waits in
  the ingress buffer, so no rule of this kind counts such a freeze: the
  workload run's east partners never hold a credit, and the run fails when
  a span cycle is or may be frozen for lack of one. The runs that check
  freezes and latencies hold east credits at random. `make
  test-workload-seeds` runs the workload at seeds 1 to 50 at both pool
  sizes, and at seeds 53 and 97 at three multipliers and 130 at two. `make
  test-rate-probe` builds a copy of the bench that also reads the ingress's
  stall, which sign-off's bench may not do, and fails when a span cycle is
  held back and not stalled or stalled and not held back; with
  `--east-holds` it puts the east holds back into the workload and must
  fail. `make test-rate-probe-1g2` runs the probe on the speed grade,
  whose stall passes a merge cell of its own. All three targets pass, and
  the bad inputs fail (`runs/workload_rule.rst`).
- The east credit inputs are not registered. At three multipliers they end
  at the east valid registers at +4.1 and +5.4 ps after the tree (trial T5);
  at two they do not bind.
- The constraints set no clock-path transition limit, so `make
  check-clock-slew` reports the tree's slews without judging them. The
  memories' clock gates hang on leaf buffers' input nets, where the tree's
  own buffers see up to 119.8 ps at SS, and their clock pins see up to
  110.2 ps (R7); sign-off's clock slew, at the registers' and memories'
  clock pins, is 54.7 ps in R12. They are left there on purpose: each gate
  drives its memory through a BUFx12f beside it, so the memory's edge is
  sharp, and a gate on a leaf buffer's output would clock its memory a
  buffer later than the registers that feed and read it.
- The scan shift simulation gives the kit's flop models a 10 ps output delay
  in its own copy of them; without it, Icarus races along the clock tree.
- Sign-off's DRC runs the kit's deck on 68 of the die's 338 windows. The
  project's own `make check-cut-spacing` measures cut spacing on V1 to V9
  and `make check-metal-gaps` the spacing of M2 to M9 over the whole die;
  every other rule of the deck (M1, widths, areas, enclosures, M4 to M7
  S.4 and S.5, M8 and M9 S.5 to S.8 among them) is read on sign-off's
  windows only. On R37's GDS the metal gap check passes and the cut check
  fails, and its miss stands: 12,569 pairs of V1 and V2 cuts on diagonal
  neighbour points of the grid, 25.5 nm apart against 27 nm. The design
  rule manual gives 27 nm between cuts on parallel tracks that are not
  aligned (V1.S.1) and, corner to corner, 23 nm between two cuts whose
  metal ends 5 nm past them (V1.S.2), 27 nm where one has that end-cap
  (V1.S.4) and 30 nm where neither has (V1.S.3). The check holds a corner
  pair to 30 nm when neither cut has its end-cap towards the other and to
  27 nm otherwise. Every one of the 12,569 pairs has both end-caps, so it
  meets V1.S.2 and breaks V1.S.1 only. The router held 18 nm in any
  direction, which is all the technology LEF gives V1 and V2; the route
  stage now adds the 27 nm rule, and R38's route stage has no such pair,
  but no layout of that flow is signed off yet (above). In 1,835 of
  the V1 pairs one cut is drawn inside a flop's own layout, which has V1
  and M2 of its own, and the other is a routed via; the other 170 V1 pairs
  and every V2 pair are two routed vias. The M3 obstructions, the hold
  stage's setup pass and the tips stage have not been run at `sfe3` or
  `sfe_1g2`. The memory
  SRAM views are typical only, so paths through them and the power and IR
  figures are estimates.

`signoff/pending` is empty: sign-off has no open item.
