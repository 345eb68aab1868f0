Runs R21 and R22: release 1.2
=============================

R21 (``sfe``) and R22 (``sfe3``) are the release runs of 1.2. Each is one
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` (with ``LEVEL=sfe3`` for
R22) in a fresh clone of commit ``dabdc18`` beside the lock, with an empty
``build/`` of its own. Both sign-offs compared the lock and the record:
R21's with the ``sfe`` rows of ``runs/signoff.csv`` (written by R14), R22's
with the ``sfe3`` rows (written by R20).

The two runs shared the machine. R21 started at 08:43 and R22 at 08:44. A
scheduling script outside the project kept each level's largest steps
apart, as run R19's loss (``r18_sfe3.rst``) asked:

- R22's route stage was stopped with SIGSTOP at the router's ``Start
  detail routing`` from 09:33 to 10:51, until R21's repair stage had ended;
- R21's sign-off waited on ``SIGNOFF_WAIT`` (commit ``dabdc18``) from 11:25
  to 13:26, until R22's repair stage had ended;
- R22's sign-off was to wait until R21 had ended, at 13:57, and its own
  checks ended later than that.

The machine's most used memory, sampled every 30 s, was 36.9 GB of 47 GB
(R21's detailed routing beside R22's stopped route stage) and 36.0 GB
while R22 routed alone.

R21: ``sfe``
------------

R21 ended at 13:57 (313 minutes, 121 of them waiting to start sign-off)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 129 s
    PASS  mutants      2 of 2 items passed, 417 s
    PASS  slack        36 of 36 items passed, 613 s
    PASS  drc          3 of 3 items passed, 1122 s
    PASS  ir           2 of 2 items passed, 1310 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It is the first build of ``sfe`` through the whole flow since the tree
stage's timing fix and the hold stage of ``7de652c``. The flow's own slack
lines::

    After the tree and its repair
      slow: setup WNS -1.5 TNS -1.9, hold WNS 10.8 TNS 0.0
      fast: setup WNS 199.2 TNS 0.0, hold WNS 5.8 TNS 0.0
    After global routing
      slow: setup WNS -18.8 TNS -39.1, hold WNS 5.7 TNS 0.0
      fast: setup WNS 206.4 TNS 0.0, hold WNS -10.8 TNS -21.3
    After repair at global routing
      slow: setup WNS 0.3 TNS 0.0, hold WNS 14.4 TNS 0.0
      fast: setup WNS 204.3 TNS 0.0, hold WNS 9.1 TNS 0.0
    After detailed routing, extracted
      slow: setup WNS -73.6 TNS -579.3, hold WNS 2.6 TNS 0.0
      fast: setup WNS 205.8 TNS 0.0, hold WNS -11.8 TNS -26.3
    After the repair and routing, extracted
      slow: setup WNS 8.8 TNS 0.0, hold WNS -0.7 TNS -0.7
      fast: setup WNS 216.1 TNS 0.0, hold WNS 0.9 TNS 0.0
      typical: setup WNS 155.1 TNS 0.0, hold WNS 7.2 TNS 0.0
    After the threshold voltage swaps
      slow: setup WNS 8.8 TNS 0.0, hold WNS 6.1 TNS 0.0
      fast: setup WNS 216.1 TNS 0.0, hold WNS 6.8 TNS 0.0
      typical: setup WNS 155.1 TNS 0.0, hold WNS 11.8 TNS 0.0

The global route lines repeat run R16's. Detailed routing again read
-73.6 ps at SS on multiplier 0's operand registers (R15: -74.6 ps), and the
repair stage's re-route mended it, as in R13 to R15. The hold stage swapped
13 cells in three rounds. Global route had no overflow, and the repair's
routing ended with no violation.

Stages, from the databases' dates: synthesis 3 minutes, the floorplan to the
power grid 2, global placement 9, placement and stitching 2, the clock tree
5, global route 14, detailed routing and extraction 43 (the router's peak
28.1 GB), the repair stage 49 (peak 30.1 GB), the hold stage 4, fill and
the GDS under a minute, then the views and back-end checks 31, beside R22's
detailed routing. Sign-off ran from 13:26 to 13:57.

Sign-off's figures against release 1.1's run R15:

.. list-table::
   :header-rows: 1

   * - Figure
     - R15 (1.1)
     - R21 (1.2)
   * - Setup at SS, ``func``
     - +7.9 ps
     - +8.8 ps, ``odd_select_copy[3]`` to ``multiplier[0].operand_b_q[89]``
   * - Setup at TT / FF, ``shift`` at SS
     - +154.4 / +215.7 / +346.6 ps
     - +155.0 / +215.6 / +344.1 ps
   * - Hold at SS / TT / FF
     - +9.6 / +9.8 / +6.3 ps
     - +7.2 / +12.1 / +6.8 ps
   * - Worst slew, at SS
     - 272.2 ps
     - 270.9 ps (``u_ring_node``)
   * - Port skew / clock skew of ``core_clk``
     - 27.5 / 58.6 ps
     - 27.4 / 58.3 ps
   * - Placed standard cells, cell area
     - 71,688, 10,798.3 um2
     - 71,570, 10,789.6 um2
   * - Hold buffers, the flow's and the resizer's
     - 4,956 (1,192 and 3,764)
     - 4,831 (1,189 and 3,642)
   * - SLVT share
     - 19.4%
     - 19.4%
   * - Utilization after routing
     - 59.87%
     - 59.84%
   * - IR drop, VDD / VSS
     - 1.03% / 0.92%
     - 1.03% (7.18 mV) / 0.92% (6.42 mV)
   * - Power on the workload at TT
     - 41.57 mW
     - 41.51 mW (clock 2.96, combinational 13.08, sequential 5.15,
       memories 20.32, leakage 0.99)
   * - Energy per folded codeword pair
     - 58.5 pJ
     - 58.4 pJ (41.51 mW over 0.6667 pairs a cycle at 1.0667 GHz)
   * - Wire length
     - 659,393 um
     - 659,070 um
   * - Bench: pairs a cycle, fold rate
     - 0.6693, 1.0040 (the old held-back rule)
     - 0.6667, 1.0000 (the exact rule)
   * - Stall enable / challenge, worst setup at SS (project check)
     - +56.6 / +607.8 ps
     - +54.3 / +599.7 ps

Every figure is within the record's 2% of R15's, or better. The picture is
``r21_routed.png``, drawn from R21's final DEF by
``scripts/layout_picture.py``.

R22: ``sfe3``
-------------

R22 ended at 15:08 (383 minutes, 78 of them stopped before detailed
routing). Its sign-off started at 14:33, after its own checks, which ran
beside R21's sign-off, so it did not wait on its file::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 143 s
    PASS  mutants      2 of 2 items passed, 362 s
    PASS  slack        36 of 36 items passed, 648 s
    PASS  drc          3 of 3 items passed, 1066 s
    PASS  ir           2 of 2 items passed, 1478 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sfe3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

R22's stages printed the lines of run R18 through the repair stage, and of
run R20 in the hold stage (nine rounds, 37 cells swapped, hold +3.6 ps at
FF). Global route took the same figures (setup +3.1 ps after its repair),
detailed routing read -20.5 ps at SS before the repair stage, and the
repair stage +23.1 ps. The router's peak was 34.1 GB in detailed routing
and 35.2 GB in the repair stage.

Stages, from the databases' dates: synthesis 3 minutes, the floorplan to
the power grid 3, global placement 11, placement and stitching 3, the clock
tree 11, global route 14, detailed routing 72 beside R21's views and
checks (the stage's 150 minutes hold its 78 stopped), the repair stage 83, the hold
stage 20 and fill and the GDS 1, then the views and back-end checks beside
R21's sign-off.

Every figure of R22's sign-off report equals R20's (setup +20.7 ps at SS
from ``east_wb_credit`` to ``u_ingress/stall_copy[3]``, hold +3.8 / +10.9 /
+3.6 ps at SS / TT / FF, IR drop 1.76% on VDD and 2.34% on VSS, 42.93 mW
at TT, 88,770 placed cells and 13,148.8 um2, 5,378 hold buffers of which
1,303 the flow's and 4,075 the resizer's), compared item by item on the
two reports. The project's checks read the same: clock skew 45.9 ps at SS
and 44.8 ps at FF, SLVT 19.6%, utilization 53.07% to 59.59%, the stall
+54.6 ps and the challenge +612.4 ps. The picture drawn from R22's final
DEF is byte for byte ``r20_sfe3_routed.png``, so no other is committed.

Records
-------

Both sign-offs compared their figures with ``runs/signoff.csv`` and passed
(20 of 20 items each). The ``sfe`` rows were R14's, which held the fold
rate of the old held-back rule (1.00395, against R21's 1.00005, within the
2%). After both release runs, ``signoff run signoff/sfe.toml --record`` on
R21's build, in its clone, from 15:34 to 15:58, gave ``SIGNOFF PASS sfe: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
and wrote R21's figures into the ``sfe`` rows: seven of them changed
(pairs a cycle 0.6667, fold rate 1.00005, cell area 10,789.6 um2, hold
+6.8 ps, setup +8.8 ps, power 41.51 mW, wire length 659,070 um). The
``sfe3`` rows are R20's, which R22 repeated, and were not written again.

``make integration-figures`` ran on both builds after the sign-offs, and
the integration guide gives R21's figures for ``sfe`` and R22's for
``sfe3``.
