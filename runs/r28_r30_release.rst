Runs R28 to R30: the ring node's status mend laid out
=====================================================

The ring node's status mend (commit ``2c39423``: a register that discards
the first status snapshot after a ring reset) changed the RTL of every
level, so every level is laid out again from the RTL. Each run below is
one ``make`` with ``NUM_CORES=8 SIGNOFF_ARGS="--release --record"`` in a
fresh clone of ``baa60a0`` with an empty ``build/`` of its own (commits
after ``2c39423`` changed only the bench, the documents and the run
records, so the flow's stamps are those of the mended RTL):

- R28: ``sfe``, target ``signoff``, started at 20:32;
- R29: ``sfe3``, target ``cts``, started at 20:32;
- R30: ``sfe_1g2``, target ``cts``, started at 20:57.

The command line's ``--record`` was a mistake: signoff 1.6d refuses it
beside ``--release`` ("CI and releases compare figures with the record;
write it in a run of your own") and stops in 2 s. R28's sign-off was
therefore run by hand in its clone, as ``signoff run signoff/sfe.toml
--release -j 14`` under the machine lock (``scripts/heavy.sh``), from
02:21, beside the views and back-end checks that ``make signoff`` runs
first; sign-off reads only the synthesized netlist, the final database
and the GDS, which were then written. R28's release sign-off compared its
figures with R21's ``sfe`` rows of ``runs/signoff.csv``.

The record was written later, in a run of its own on R28's build and
clone, as ``signoff run signoff/sfe.toml --record -j 4`` (03:52 to 04:47
of the next day, beside ``sfe3``'s detailed routing, with the run first in
line for the kernel's out-of-memory killer). It passed every check
(``SIGNOFF PASS sfe: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, with "18 figures were written to
runs/signoff.csv, not compared") and changed seven ``sfe`` rows::

    cell_area_um2     10789.6   -> 10851.3
    hold_slack_ns     0.006809  -> 0.005658
    power_mw          41.5138   -> 41.5954
    setup_slack_ns    0.008778  -> 0.002056
    synth_cells       60680     -> 60691
    timed_endpoints   46272     -> 46276
    wire_length_um    659070    -> 660702

Every figure equals the release run's. The machine's used memory, sampled
every 30 s, reached 48.2 GB of 48.3 GB at 04:18 while the bench's netlist
simulations ran beside detailed routing at 29 GB, and nothing was killed.

The three shared one machine. The route stage, the repair stage and
sign-off hold the machine lock (``MACHINE_LOCK``), and no route stage of
``sfe3`` was started beside ``sfe``'s (see Open below). The machine's most
used memory, sampled every 30 s, is given with each stage.

Runs R25 (``sfe``, ``2c39423``), R26 (``sfe3``, ``2c39423``) and R27
(``sfe_1g2``, ``deab2f3``) were the first runs of the mend. They were lost
with their machine: R25 in its detailed routing, R26 after its tree, R27
in its placement. Every figure that was read from them before the loss is
repeated exactly by R28 and R29 (R25: setup +0.3 ps at SS and hold +7.4 ps
at FF after the repair at global routing; R26: setup +1.4 ps at SS and
hold +6.1 ps at FF after the tree and its repair).

R28: ``sfe``
------------

The flow's own slack lines::

    After the tree and its repair
      slow: setup WNS -4.1 TNS -28.7, hold WNS 13.3 TNS 0.0
      fast: setup WNS 201.0 TNS 0.0, hold WNS 6.7 TNS 0.0
    After global routing
      slow: setup WNS -10.8 TNS -17.1, hold WNS 5.0 TNS 0.0
      fast: setup WNS 200.2 TNS 0.0, hold WNS -11.9 TNS -146.0
    After repair at global routing
      slow: setup WNS 0.3 TNS 0.0, hold WNS 10.6 TNS 0.0
      fast: setup WNS 202.0 TNS 0.0, hold WNS 7.4 TNS 0.0
    After detailed routing, extracted
      slow: setup WNS -21.9 TNS -132.0, hold WNS -5.0 TNS -14.3
      fast: setup WNS 211.1 TNS 0.0, hold WNS -9.1 TNS -37.0
    After the repair, before routing
      slow: setup WNS 29.8 TNS 0.0, hold WNS 9.2 TNS 0.0
      fast: setup WNS 216.0 TNS 0.0, hold WNS 8.0 TNS 0.0
      typical: setup WNS 155.7 TNS 0.0, hold WNS 11.8 TNS 0.0
    After the repair and routing, extracted
      slow: setup WNS 2.0 TNS 0.0, hold WNS 2.8 TNS 0.0
      fast: setup WNS 212.6 TNS 0.0, hold WNS -1.1 TNS -1.1
      typical: setup WNS 150.6 TNS 0.0, hold WNS 3.3 TNS 0.0
    After the threshold voltage swaps
      slow: setup WNS 2.1 TNS 0.0, hold WNS 7.3 TNS 0.0
      fast: setup WNS 212.6 TNS 0.0, hold WNS 6.0 TNS 0.0
      typical: setup WNS 150.6 TNS 0.0, hold WNS 11.3 TNS 0.0

The hold stage swapped 21 cells in five rounds (13, 4, 3, 1 and 0 hold
paths under its 6 ps margin).

After the tree, 3,914 port registers of ``core_clk`` arrive at a mean of
395.8 ps, from 377.3 to 408.5 ps, none beyond sign-off's 46.9 ps of the
mean. The floorplan holds 60,697 instances (R21's synthesized netlist had
60,680 cells).

Against R21 (release 1.2, before the mend): the tree's repair ended at
-4.1 ps (R21 -1.5 ps) and the repair at global routing at +0.3 ps, as in
R21. Detailed routing read -21.9 ps at SS (R21 -73.6 ps) and -9.1 ps of
hold at FF (R21 -11.8 ps). After the repair stage's reroute, setup at SS
is +2.0 ps (R21 +8.8 ps) and hold at FF -1.1 ps on one endpoint (R21
+0.9 ps), which is the hold stage's to mend. Port registers after the
repair stage arrive at a mean of 378.6 ps, from 353.7 to 400.5 ps, none
beyond 46.9 ps of the mean. Global route had no overflow; detailed routing
ended with 0 violations in both stages.

Stages, from the databases' dates and the machine lock's log: synthesis 6
minutes, the floorplan to the power grid 6, global placement 14,
placement and stitching 4, the tree 9; the route stage held the lock from
21:11 to 23:42 (151 minutes: global route and its repair 21, detailed
routing 1 h 58 min with 14 h 45 min of processor time and a peak of 28.6
GB, then extraction); the repair stage from 23:42 to 02:06 (144 minutes,
its detailed routing 2 h 1 min with 15 h 5 min of processor time and a
peak of 30.9 GB). R21 took 43 and 49 minutes for the same two stages.
This machine ran R28's single-threaded stages at about 1.5 to 2 times
R21's time and its detailed routing at about 3 times; ``top`` read 13.6%
of processor time stolen by the host during detailed routing. Whether the
mend's new placement also routes harder was not measured.

Sign-off ran from 02:21 to 02:52 (31 minutes) beside the views and the
back-end checks, all of which passed (scan shift 9 chains; four-state
in both release orders, 18 control outputs known; clock skew 49.9 ps at
SS and 41.9 ps at FF; SLVT 19.0% of 72,397 cells; utilization 53.01% to
60.03%; stall and challenge; views)::

    PASS  bench        16 of 16 items passed, 166 s
    PASS  mutants      2 of 2 items passed, 518 s
    PASS  slack        36 of 36 items passed, 555 s
    PASS  drc          3 of 3 items passed, 1281 s
    PASS  ir           2 of 2 items passed, 1324 s
    PASS  routing      6 of 6 items passed, 1376 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's figures against R21 (release 1.2, before the mend):

.. list-table::
   :header-rows: 1

   * - Figure
     - R21 (1.2)
     - R28 (the mend)
   * - Setup at SS, ``func``
     - +8.8 ps
     - +2.1 ps, ``odd_select_copy[7]`` to ``multiplier[1].operand_b_q[110]``
   * - Setup at TT / FF, ``shift`` at SS
     - +155.0 / +215.6 / +344.1 ps
     - +151.1 / +213.2 / +371.6 ps
   * - Hold at SS / TT / FF
     - +7.2 / +12.1 / +6.8 ps
     - +5.7 / +11.2 / +6.0 ps
   * - Worst slew, at SS
     - 270.9 ps
     - 241.1 ps (``u_ring_node``)
   * - Port skew of ``core_clk`` at SS
     - 27.4 ps
     - 22.1 ps
   * - Synthesized cells, cell area
     - 60,680, 10,789.6 um2
     - 60,691, 10,851 um2
   * - SLVT share
     - 19.4%
     - 19.0%
   * - Utilization after routing
     - 59.84%
     - 60.03%
   * - IR drop, VDD / VSS
     - 1.03% / 0.92%
     - 1.40% (9.8 mV, worst at an output buffer in the north-west
       corner) / 0.78% (5.5 mV)
   * - Power on the workload at TT
     - 41.51 mW
     - 41.60 mW (clock 2.94, combinational 13.19, sequential 5.15,
       memories 20.32, leakage 0.99)
   * - Insertion delay of ``core_clk``, mean at SS
     - not in R21's record (release 1.1's R15: 349.6 ps)
     - 349.4 ps
   * - Wire length
     - 659,070 um
     - 6.607e5 um (sign-off's figure)
   * - Bench: pairs a cycle, fold rate
     - 0.6667, 1.0000
     - 0.6667, 1.0000
   * - Stall enable / challenge, worst setup at SS (project check)
     - +54.3 / +599.7 ps
     - +90.0 / +584.5 ps

Setup at SS is 6.7 ps thinner (0.7% of the period) and lies on the same
class of path, the beat select copies to M1's operand registers. Every
record figure is within the record's 2% of R21's. The picture is
``r28_routed.png``, drawn from R28's final DEF by
``scripts/layout_picture.py``. The integration guide's figures were
computed for R28 (``make integration-figures``) but the guide still gives
R21's (see Open).

R29: ``sfe3``
-------------

R29 ran to the tree and stopped there by its target. Its lines::

    After the tree
      slow: setup WNS -133.6 TNS -1273.0, hold WNS -66.9 TNS -21770.7
      fast: setup WNS 160.7 TNS 0.0, hold WNS -56.9 TNS -22335.9
    After the tree and its repair
      slow: setup WNS 1.4 TNS 0.0, hold WNS 10.4 TNS 0.0
      fast: setup WNS 180.1 TNS 0.0, hold WNS 6.1 TNS 0.0

The floorplan holds 76,866 instances (R22's synthesized netlist had 76,863
cells). After the tree, 3,914 port registers of ``core_clk`` arrive at a
mean of 419.0 ps, from 408.4 to 437.6 ps, none beyond 46.9 ps of the mean.
Stages, from the databases' dates: synthesis 7 minutes, the floorplan to
the power grid 8, global placement 19, placement and stitching 5, the tree
13. Its route stage, repair stage, hold stage, views and sign-off have not
run (see Open).

R30: ``sfe_1g2``
----------------

R30 ran to the tree; its figures are in ``t11_1g2_trials.rst``.

Open
----

- ``sfe3`` on the mended RTL: its route stage, repair stage, hold stage,
  views, checks and sign-off with ``--release``. On this machine its route
  and repair stages alone would take about six hours, and under the machine
  lock they could not run beside R28's, so R29 stopped at its tree.
- ``sfe_1g2``: a release run of the mended grade (R30 reached its tree).
- The integration guide gave R21's figures for ``sfe``; R28's differ in
  the IR drop (VDD 1.40% against 1.03%), the power (41.6 against 41.5 mW)
  and the clock figures, as listed above. The guide's ``sfe`` figures were
  renewed from R28's ``make integration-figures`` print and sign-off
  reports afterwards.
