Trials T11 to T13: the speed grade sfe_1g2 through the clock tree
==================================================================

These trials took the speed grade ``sfe_1g2`` (two multipliers, ``core_clk``
at 833.3 ps) through synthesis, placement and the clock tree at eight
threads, and sorted every setup endpoint at SS by class with
``make path-classes`` (``scripts/path_classes.tcl``, one worst path an
endpoint, clocks of the built tree propagated and the tree's wires estimated).
T11 timed the released RTL and decided the first set of remedies. T12 and
T13 timed that set.

T11: the released RTL at 833.3 ps
---------------------------------

At 833.3 ps the released RTL synthesizes to exactly ``sfe``'s netlist
(``scripts/netlist_compare.py`` against release run R21's: equal but for
source attributes, 60,686 cells), so the floorplan script gives ``sfe``'s
outline, 127.98 um x 255.96 um. The tree stage's own lines::

    After the tree
      slow: setup WNS -211.9 TNS -14035.8, hold WNS -76.4 TNS -44349.1
    After the tree and its repair
      slow: setup WNS -37.0 TNS -112.6, hold WNS 10.5 TNS 0.0
      fast: setup WNS 115.6 TNS 0.0, hold WNS 5.2 TNS 0.0
    3914 port registers of core_clk, mean arrival 396.4, earliest 386.2, latest 411.4

The repair after the tree takes most classes to within a few picoseconds of
zero. 22 of 23,203 endpoints fail:

.. list-table::
   :header-rows: 1

   * - Class at SS, after the tree's repair
     - Endpoints
     - Failing
     - Worst
     - Worst path
   * - west port to clock gate enables
     - 4
     - 4
     - -37.8 ps
     - ``west_valid`` to ``u_ingress/buffer[1].u_gate_entry`` (gate clocked at 195.6 ps)
   * - east credits to the stall copies
     - 8
     - 1
     - -0.2 ps
     - ``east_wb_credit`` to ``stall_copy[5]`` (copy clocked at 352.5 ps), six gates
   * - stall copies to clock gate enables
     - 4
     - 0
     - +13.9 ps
     - ``stall_copy[7]`` (399.1 ps) to ``multiplier[1].u_gate_operand`` (211.8 ps)
   * - other clock gate enables
     - 34
     - 1
     - -0.5 ps
     - ``u_fold/result_valid`` to ``u_writeback/u_gate_even``
   * - beat select to operand registers
     - 114
     - 10
     - -3.8 ps
     - ``odd_select_copy[5]`` to ``multiplier[1].operand_b_q[91]``
   * - twiddle read through ``t + r`` to M0
     - 128
     - 1
     - -1.9 ps
     - ``u_twiddle/read_high_q`` to ``multiplier[0].operand_a_q[127]``
   * - memory outputs / inputs
     - 896 / 822
     - 0 / 0
     - +428.7 / +278.9 ps
     -
   * - challenge copies
     - 752
     - 0
     - +19.2 ps
     - ``north_chal_ready`` register to its port
   * - multiplier stages
     - 4,838
     - 0
     - +2.6 ps
     - ``merge[6].product[110]`` to a leaf lane
   * - west / east / north ports
     - 2,238 / 821 / 518
     - 2 / 0 / 0
     - -1.7 / +5.3 / +2.5 ps
     - ``west_data[485]`` to M1's operands; ``north_chal_valid`` to ``challenge[122]``
   * - other
     - 11,722
     - 3
     - -1.9 ps
     - ``u_round_ctrl/issue`` to M1's operands

The estimate after the tree is not the routed figure. Release run R21 went
from +0.3 ps after the repair at global routing to -73.6 ps after detailed
routing on the twiddle paths, because their wires cross the channel beside
the basis memories as one bundle at minimum spacing, where extraction reads
0.22 to 0.24 fF/um against the estimate's 0.174 (M5) and 0.178 (M7), with
65% to 83% of it coupling. The twiddle class, at -1.9 ps here, is therefore
about 80 ps short once routed.

Remedies
~~~~~~~~

Each remedy answers a class above, and the RTL ones are selected by the
define ``SFE_SPEED_GRADE_1G2``:

- Twiddle (RTL). The generator reads two increments ahead and registers the
  older one (``increment_q``), the prime load reading the base's increment,
  so that the memory's read time and the read select end at a register and
  ``t + r`` starts from flops. The twiddle unit bench passes on it
  (``make test-twiddle-1g2``: 6,906 issue and 7,020 hold comparisons) and
  fails with 12,608 mismatches when the prime load's address is the base
  instead of the base plus one.
- West port to the entry gates (RTL). The entry under the write pointer is
  written in every cycle that expects a beat, so ``west_valid`` stays off the
  gates' enables. The beat's credit holds that entry free.
- Stall and east credits, as one budget (RTL and flow). Each credit passes one
  gate of its own (``sfe_credit_stall``) and the east stalls meet the
  buffer's in the last gate (``sfe_stall_merge``). The tree stage splits every
  clock gate of more than 64 registers into gates of at most 64, each beside
  its registers (``CLOCK_GATE_SINKS``). Sign-off's equivalence check passed
  on a netlist with split gates (T11's database through the tree with the
  split, 120 gates added).
- Beat select (RTL). 16 select copies of 32 beat bits.
- North ports (flow). The north ports' registers, and in T13 the logic
  between them and the pins, are moved into a band along the north edge
  after global placement (``NORTH_PORT_BAND``).
- Twiddle wires (flow). The route stage gives every ``u_twiddle`` net over
  50 um a rule of twice the minimum spacing (``SPACED_NETS``).

T12: the first set of remedies
------------------------------

The remedies' RTL synthesized to 63,748 cells with 9,025.5 um² of cell area,
and the floorplan script gave 129.06 um x 258.12 um at 53.1%. The bench
passed at 833.3 ps with the latencies that it checks (7 and 9 cycles) and
0.6667 pairs a cycle. A placement region for the north band made the
placer's buffering stop (``RSZ-2008``), so the registers are moved after
global placement instead. With only the registers moved, the tree's repair
stuck at -140 ps on ``north_chal_ready``, whose logic stayed 200 um away
beside the memories, and left the rest unrepaired::

    After the tree and its repair
      slow: setup WNS -137.0 TNS -7946.0, hold WNS 10.8 TNS 0.0

T13 moves the port logic into the band with the registers.

T13: the port logic in the north band
-------------------------------------

T13 is T12 with the north ports' registers and the 683 cells of logic
between them and the pins (1,200 cells, 418 of them moved) in a band
8.1 um deep, and the same RTL, split gates and outline. The tree's repair
now reaches every class::

    After the tree
      slow: setup WNS -275.0 TNS -46031.8, hold WNS -82.3 TNS -32642.1
    After the tree and its repair
      slow: setup WNS -2.1 TNS -2.4, hold WNS 12.1 TNS 0.0
      fast: setup WNS 126.4 TNS 0.0, hold WNS -15.8 TNS -196.8
    3914 port registers of core_clk, mean arrival 385.0, earliest 373.2, latest 405.4

.. list-table::
   :header-rows: 1

   * - Class at SS, after the tree's repair
     - T11: released RTL
     - T13: remedies
   * - west port to clock gate enables
     - -37.8 ps (4 failing)
     - no such path (the valid no longer reaches a gate)
   * - stall copies to clock gate enables
     - +13.9 ps, copy at 399.1 ps, gate at 211.8 ps
     - +59.2 ps, copy at 393.8 ps, gate at 218.1 ps
   * - east credits to the stall copies
     - -0.2 ps, the worst path to every copy
     - not the worst path to any copy
   * - other clock gate enables
     - -0.5 ps
     - +1.1 ps
   * - beat select to operand registers
     - -3.8 ps (10 failing)
     - -0.3 ps (1 failing)
   * - twiddle read through ``t + r`` to M0
     - -1.9 ps (1 failing)
     - no such path (the read ends at ``increment_q``)
   * - memory outputs
     - +428.7 ps
     - +6.1 ps (the table memory to M1's operands)
   * - challenge copies
     - +19.2 ps
     - +2.8 ps
   * - multiplier stages
     - +2.6 ps
     - +37.0 ps
   * - west / east / north ports
     - -1.7 / +5.3 / +2.5 ps
     - 0.0 / +5.6 / -2.1 ps
   * - failing endpoints of all
     - 22 of 23,203
     - 2 of 23,596

The north miss is ``north_chal_data[71]`` into ``challenge[71]``, which is
clocked at 327.3 ps, 58 ps before the mean, and carries four hold buffers
for the fast corner. The tree stage left hold at FF at -15.8 ps, all on the
challenge capture registers in the band, whose inputs come straight from
the pins. The route stage repairs hold again. The picture is
``t13_1g2_tree.png``.

Routing T13's tree
------------------

T13's tree went into the route stage twice at eight threads.

With the twiddle unit's 221 long nets spaced one track (``SPACED_NETS``),
global routing had no overflow and its repair read -3.9 ps at SS. Detailed
routing then ended its first pass with 22,018 violations, against 14,131 in
release run R21, and its second pass stood at 16,322 after 28 minutes
(R21's whole second pass ended at 1,237). The run was stopped there as not
converging, and no level spaces nets now. The grade's twiddle read no
longer reaches M0's operands, so the bundle's coupling no longer sits on a
path within a few picoseconds of zero.

Run R23 is the same tree routed without the spacing (``build/r23``, the
route stage alone). Global routing had no overflow::

    After global routing
      slow: setup WNS -13.0 TNS -102.9, hold WNS -0.9 TNS -0.9
      fast: setup WNS 122.2 TNS 0.0, hold WNS -18.1 TNS -361.6
    After repair at global routing
      slow: setup WNS -6.1 TNS -13.6, hold WNS 10.5 TNS 0.0
      fast: setup WNS 127.1 TNS 0.0, hold WNS -18.2 TNS -304.0

After the repair, three endpoints fail at SS on the global route estimate:
a split operand gate of M1 from ``u_round_ctrl/state_q[1]`` (-6.1 ps) and
two ``west_data`` bits into M1's operands (-0.8 and -0.4 ps). The stall
reads +59.3 ps (copy at 405.8 ps, split gate at 226.8 ps).

Hold at FF fails on 63 challenge capture registers, by up to 16.9 ps. Their
enable comes from ``north_chal_valid`` through three gates in the band, and
their clock arrives 62 ps after the mean at FF and, in T13's tree, 58 ps
before it at SS, so the same registers are short of setup at SS and of hold
at FF. The repair at global routing could not mend it without breaking
setup. This record first put the cause in the leaf nets; the reading below
of R23's routed wires puts it one level up, in the net that feeds the band's
leaf buffers.

R23 routed, and the repair stage on it
--------------------------------------

R23's detailed routing was left running when the work was landed, and it
ended with no violations after 2 h 36 min at eight threads (19 h 46 min of
processor time, 29.8 GB at its peak) in five passes: 18,065, 1,793, 1,259,
then 0 after the guide pass. R21's took 39 minutes (4 h 41 min of processor
time) in five passes from 14,131. Other jobs of this work ran beside R23's
first pass; none is known beside its later passes, whose processor time was
still about four times R21's. The grade's layout routes about three times
slower than ``sfe``'s, for reasons not found yet.

The routed layout, cells coloured by unit as in the other pictures, is
``r23_1g2_routed.png`` (the north band is the row of cells along the top
edge). Extracted, before any repair::

    After detailed routing, extracted
      slow: setup WNS -8.9 TNS -33.7, hold WNS -3.9 TNS -3.9
      fast: setup WNS 133.1 TNS 0.0, hold WNS -16.2 TNS -306.2

The drift from the repaired global route to the extracted route, by class
(``scripts/slack_drift.py`` on two ``make path-classes`` dumps, endpoints
within 100 ps of zero at global route):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - median, ps
     - 5% point, ps
     - worst, ps
   * - beat select to operands
     - 25
     - -2.2
     - -13.2
     - -13.3
   * - multiplier stages
     - 472
     - -2.0
     - -20.2
     - -34.2
   * - north ports
     - 133
     - +2.9
     - -0.5
     - -2.1
   * - west ports
     - 425
     - +1.6
     - -10.5
     - -28.4
   * - stall copies to gate enables
     - 7
     - +13.6
     - +13.3
     - +13.3
   * - other gate enables
     - 43
     - +17.3
     - -3.0
     - -12.3
   * - other (``u_twiddle/increment[61]`` worst)
     - 363
     - -5.1
     - -21.7
     - -51.8
   * - all
     - 1,490
     - -0.6
     - -17.2
     - -51.8

On R21 the same reading gave the twiddle endpoints a median of -53.0 ps
(worst -96.0) and all endpoints a 5% point of -45.4 ps. The grade's twiddle
read now starts from flops and no twiddle endpoint lies within 100 ps of
zero, so the coupled M5 and M7 bundle no longer decides a path: its largest
drift, -51.8 ps on an increment register, leaves +9.3 ps. The record's margin
for routed timing against global route is the 5% point, -17.2 ps, which the
repair stage's setup margin of 40 ps covers.

The repair stage on R23 (``flow/eco.tcl``, eight threads) read and repaired::

    Before the repair, extracted
      slow: setup WNS -8.9 TNS -23.6, hold WNS -2.5 TNS -2.5
      fast: setup WNS 133.0 TNS 0.0, hold WNS -14.3 TNS -182.8
    After the repair, before routing
      slow: setup WNS 2.3 TNS 0.0, hold WNS 11.8 TNS 0.0
      fast: setup WNS 134.0 TNS 0.0, hold WNS -10.9 TNS -89.6

with 645 buffers for 605 slew misses and 74 for setup and hold. The hold
misses left at FF are the band's challenge registers again. Its detailed
route was stopped 35 minutes into the first pass, to free the machine for
run R24.

The band's clock
----------------

The band's registers hang on seven leaf buffers of 9 to 20 registers each,
every leaf net within 7 um. Those seven buffers are driven by
``clkbuf_2_2_0_core_clk_regs``, an inner buffer of the tree 90 um away at
(53.9, 191.7) um, over 200 um of wire (134 um on M4, 65 um on M5) that also
reaches two balancing buffers. In R23's extracted route that wire takes 79.0
ps at FF (slew 237 ps at the far leaf buffer) and 61.7 ps at SS. A wire's
delay hardly changes with the corner while a buffer's doubles from FF to SS,
so this branch, balanced among branches that are mostly cells, came out 62
ps late at FF and 60 ps early at SS against the reference register of the
port budgets. ``sfe``'s R21 tree has 23 clock nets over 100 um, up to 288
um, without such a miss at 937.5 ps.

Two bounds on the tree's wires were tried at the tree stage from T13's
stitched database, three threads each (``build/cts_a``, ``build/cts_b``):

.. list-table::
   :header-rows: 1

   * - after the tree and its repair
     - T13
     - T14: the builder's buffers at most 60 um apart
       (``-distance_between_buffers 60``)
     - T14b: ``repair_clock_nets -max_wire_length 60`` after the builder
   * - setup at SS
     - -2.1 ps, TNS -2.4
     - -10.8 ps, TNS -28.2
     - -30.5 ps, TNS -59.9
   * - hold at FF
     - -15.8 ps, TNS -196.8
     - +5.7 ps
     - +6.9 ps
   * - port registers' mean arrival, spread
     - 385.0 ps, none beyond 41.7
     - 397.3 ps, none beyond 41.7
     - 416.1 ps, one beyond 41.7

T14b buffers the long wires after the builder has balanced, so its branches
no longer match, and it was dropped. T14 lets the builder balance with the
new buffers: hold at FF passes and the north ports read +1.9 ps, with 14
endpoints failing at SS on the tree's estimate, worst the gate enable of
M1's operands from ``u_round_ctrl/round_zero`` (-10.8 ps; the gate is
clocked 195 ps before the register, and the path has 12 cells), then seven
beat select bits (-3.9 ps) and five ``west_data`` bits (-0.5 ps). The route
and repair stages mended the same gate enable in R23 (-6.1 ps at global
route to +2.3 ps after the repair). The grade's flow takes T14's bound
(``CLOCK_BUFFER_DISTANCE``), and its RTL is frozen with the outline 129.06
um by 258.12 um (33,313.0 um²).

Release run R24
---------------

Run R24 is ``make LEVEL=sfe_1g2 signoff`` with ``--release --record`` from a
fresh clone of the frozen commit ``079192b`` with an empty build, at eight
threads, started at 04:05. Its stages up to the tree repeat T14 exactly
(same figures). Its route stage read::

    After global routing
      slow: setup WNS -21.8 TNS -242.2, hold WNS -17.6 TNS -91.7
      fast: setup WNS 137.8 TNS 0.0, hold WNS -18.4 TNS -85.0
    After repair at global routing
      slow: setup WNS -5.4 TNS -6.7, hold WNS 10.5 TNS 0.0
      fast: setup WNS 138.8 TNS 0.0, hold WNS 8.3 TNS 0.0
    After detailed routing, extracted
      slow: setup WNS -29.1 TNS -224.3, hold WNS 0.3 TNS 0.0
      fast: setup WNS 141.6 TNS 0.0, hold WNS -6.5 TNS -42.4

Hold at FF after the repair at global routing passes (R23: -18.2 ps), so
the bounded tree wires hold their gain through global routing. Detailed
routing ended with no violations after 3 h 20 min, a CI dry run beside
its first 25 minutes
(25 h 27 min of processor time, 30.1 GB at its peak; passes of 18,638,
1,962, 1,295 and 432 violations). Extracted, 21 endpoints fail at SS
(``make path-classes`` on the routed database):

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - worst, ps
     - worst path
   * - beat select to operands
     - 6
     - -29.1
     - ``odd_select_copy[0]`` to M0's ``operand_b_q[22]``
   * - other gate enables
     - 2
     - -25.9
     - ``round_clear`` to the gate of ``accumulator[0]`` in the round
       polynomial
   * - memory outputs
     - 1
     - -24.6
     - the table memory's ``rd_out[15]`` to M1's ``operand_b_q[15]``
   * - west ports
     - 12
     - -21.0
     - ``west_data[14]`` to M0's ``operand_b_q[14]``

The north ports read +10.3 ps, the stall copies to the gates +10.9 ps and
the east credits to the copies +63.4 ps. The drift of the worst path from
the repaired global route, -23.7 ps, is larger than R23's (-2.8 ps) and
lies on the operand registers' inputs, not on the twiddle bundle. The
repair stage, which holds a setup margin of 40 ps, then read on the
extracted database::

    Before the repair, extracted
      slow: setup WNS -29.1 TNS -255.0, hold WNS -2.1
      fast: hold WNS -6.5 TNS -44.3
    After the repair, before routing
      slow: setup WNS 7.9, hold WNS 8.4
      fast: hold WNS 8.0

Every estimate met before the repair stage's reroute. The machine that ran
R24 was then replaced, and the run, its build and its clone were lost with
it, so the rerouted, extracted and signed-off figures of R24 were never
read. The grade's RTL has changed since (the ring node's status snapshot
after a ring reset), so R24 cannot be resumed and a release run of the grade
starts again from the RTL.

Run R30: the mended RTL to the tree
-----------------------------------

Run R30 is ``make LEVEL=sfe_1g2 cts`` with ``NUM_CORES=8`` from a fresh
clone of ``baa60a0`` (the ring node's status mend of ``2c39423``, the
grade's RTL otherwise as frozen) with an empty build, started at 20:57
beside runs R28 and R29 (``r28_r30_release.rst``). It went no further: the
grade's detailed route alone took 3 h 20 min in R24, and the machine was
held for ``sfe``'s release run. Its figures against T14, which had the
frozen RTL before the mend::

    After the tree and its repair (R30)
      slow: setup WNS -3.9 TNS -6.4, hold WNS 13.0 TNS 0.0
      fast: setup WNS 140.2 TNS 0.0, hold WNS 6.4 TNS 0.0
    T14
      setup WNS -10.8 TNS -28, hold WNS +8.8 at SS, +5.7 at FF

The floorplan holds 63,758 instances (R24: 63,748 synthesized cells).
After the tree, 3,914 port registers of ``core_clk`` arrive at a mean of
393.0 ps, from 380.4 to 410.3 ps, none beyond sign-off's 41.7 ps of the
mean. The mend moved the placement, so the tree's figures are a new draw,
not an improvement that the mend made; R23 and R24 showed that the route
and repair stages move the grade's slack by tens of picoseconds either way.
No route, repair or sign-off of the mended grade has run.

Why the grade routes slower
---------------------------

A reading of R23's routed database against R21's (clock nets and their
non-default rules, by odb) found one difference of the right size and no
proof that it is the cause. The tree builder makes a tree for each clock
gate and gives each tree's upper nets a non-default rule of its own
(``CTS_NDR_n``, double spacing). With 120 gates added by the split, R23 has
158 such rules on 1,850 of its 3,390 clock nets, where R21 has 38 rules on
232 of 1,688. Cell pins per 10 um bin are alike in both (at most 2,641 and
2,687), so pin density is not the difference. Building the grade's tree
with ``-apply_ndr none`` or with the rule on the main tree's root only
would test it; that needs a detailed route of its own, which could not run
beside release run R24 within the machine's memory.

Not checked
-----------

- Why the grade's layout takes about three times the detailed routing of
  ``sfe``'s: the trees' non-default rules are a lead, not a finding.
- The routing of the repair stage's changes on R23, stopped unfinished.
- R24's repair stage, hold stage, final database and sign-off.
- Any stage of the mended grade after the tree (R30).
- Sign-off of any ``sfe_1g2`` database other than the equivalence check on
  T11's tree with split gates, and the bench, lock, design, coverage and
  mutant checks on the RTL.

