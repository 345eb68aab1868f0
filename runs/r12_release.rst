Run R12: release 1.0 from an empty build
========================================

R12 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` in a fresh clone
of commit ``1b2d420`` with an empty ``build/``, with nothing else on the
machine beside it. Its flow is that of R11 (``90a640c``) by content: every
stage stamp of R12 equals R11's. It is the first single ``make signoff``
from an empty build at that flow. Its ``runs/signoff.csv`` held R11's
figures, so sign-off's record check compared R12 with R11.

Stages
~~~~~~

Times are from the logs' dates: synthesis 3 minutes, the floorplan to the
power grid 3, global placement 11, placement and stitching 3, the clock tree
7, routing 76 (52 in detailed routing, peak 30.1 GB), the repair stage 62
(51 in detailed routing, peak 33.0 GB), the hold stage 3, fill, the final
reports and the GDS 5, the hand-off views and the back-end checks 17, and
sign-off 16: 205 minutes from the start to the verdict.

R12 is not a bit-exact copy of R10 and R11. Its databases equal R10's
through scan stitching (``3_place.odb`` and ``3_stitch.odb`` have the same
digest), but the clock tree stage's detailed placement mirrored 29,270
instances where R10's mirrored 29,269, and every later database differs. The
route stage's extraction then read setup at SS of -21.4 ps where R10's read
-56.4 ps::

    After detailed routing, extracted
      slow: setup WNS -21.4 TNS -47.2, hold WNS 4.1 TNS 0.0
      fast: setup WNS 208.4 TNS 0.0, hold WNS -3.1 TNS -4.4

The repair stage repaired slew to its 40% margin and timing at SS, TT and
FF, added 695 cells and resized or moved 310, and routed the block again::

    After the repair, before routing
      slow: setup WNS 23.3 TNS 0.0, hold WNS 12.7 TNS 0.0
      fast: setup WNS 213.4 TNS 0.0, hold WNS 8.2 TNS 0.0
      typical: setup WNS 157.4 TNS 0.0, hold WNS 16.9 TNS 0.0
    After the repair and routing, extracted
      slow: setup WNS 18.9 TNS 0.0, hold WNS 2.8 TNS 0.0
      fast: setup WNS 216.4 TNS 0.0, hold WNS 1.9 TNS 0.0
      typical: setup WNS 158.4 TNS 0.0, hold WNS 10.7 TNS 0.0

Setup at SS moved by 4.4 ps between the repair and the extraction of its
route, and hold at FF by 6.3 ps. The hold stage found no slew miss and
mended hold at FF by one threshold voltage swap::

    Slew round 0: 0 pins over their limit
    Threshold voltage round 0: 2 hold paths under 3 ps
      u_writeback/odd_data_q\[178\]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    Threshold voltage round 1: 1 hold paths under 3 ps
    No swap mends the remaining hold paths
    After the threshold voltage swaps
      slow: setup WNS 18.9 TNS 0.0, hold WNS 2.8 TNS 0.0
      fast: setup WNS 216.4 TNS 0.0, hold WNS 3.1 TNS 0.0

The flow's last figures agree with sign-off's within 0.2 ps of setup and
hold at SS and FF (below).

Every back-end check of ``make check-backend`` passed: scan shift, the
four-state simulation, clock skew (62.0 ps at SS, 71.4 ps at FF, within
80 ps), clock slew, the SLVT share (17.1% of 81,474 cells), utilization
(53.02% at the start, 62.12% final), the stall and challenge slack, and the
views check (``CHECK VIEWS PASS: abstract, models at SS and FF, netlist and
parasitics``; the models' largest difference from flat timing is 2.3 ps at
SS and 1.1 ps at FF).

Sign-off: a tool error in the mutant check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    ERROR mutants      0 of 1 items passed, 108 s
            error run: the bench did not start: prlimit: failed to execute /var/cache/sfe-r12-build/signoff/sfe/mutants/bench0/test=onchip,m=3.sh: Text file busy
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL sfe (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed, and the record check found R12's figures within
its bounds of R11's. The mutant check did not run: the sign-off command
could not start the bench script that it had just written for its first
mutant (``Text file busy``, the error that the system gives when a file
that is still open for writing is executed). The bench, the design and the
script are not the cause: the same bench ran in the same sign-off's bench
and coverage checks, and the mutant check ran to its end and passed in
R10's and R11's sign-offs and in the release sign-off on R11's build. So R12's own verdict is a fail, and it
stands here as one.

``scripts/integration_figures.py`` listed that check as not applicable,
since it counted only ``fail`` as failed. It now counts every status other
than ``pass`` and ``n/a`` as failed and prints the item; on R12's first
report it prints ``failed: mutants`` with the error.

Sign-off again on R12's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In R12's clone, still at ``1b2d420``, ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--release`` ran again on R12's build. It found every stage up
to date by its stamp and rebuilt nothing, ran the hand-off views' copy and
every back-end check again, all of which passed, and then the whole
sign-off, which compared the figures with R11's record. It took 31
minutes::

    PASS  mutants      2 of 2 items passed, 192 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The mutant draw caught 29 of 30 overall and 19 of 20 in control logic
(one more control mutant proved equivalent); the README lists the
survivors. Every figure of this sign-off equals that of R12's
first, except the mutant figures, which the first did not produce, and the
bench's simulation time. This is release 1.0: commit ``1b2d420``, built
from an empty ``build/`` in R12, signed off with ``--release`` on that
build. It supersedes the release sign-off at ``c84725e``, which ran on
R11's build and so did not start from an empty build.

Record
~~~~~~

Then ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on the same
build, rebuilt nothing, passed every back-end check again and wrote R12's
figures to ``runs/signoff.csv`` in 34 minutes::

    PASS  mutants      2 of 2 items passed, 196 s
    SIGNOFF PASS sfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Against R11's record, setup slack went from 0.019428 ns to 0.018915 ns, hold
slack from 0.002272 ns to 0.003013 ns, power from 42.1897 mW to 42.1812 mW,
cell area from 11,525.6 um2 to 11,526.2 um2 and wire length from 664,842 um
to 664,529 um; the other figures are unchanged.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R11
     - R12
   * - Setup, ``func``, SS / TT / FF
     - +19.4 / +164.2 / +215.2 ps
     - +18.9 / +158.4 / +216.6 ps
   * - Setup, ``shift``, SS / TT / FF
     - +343.3 / +536.7 / +641.3 ps
     - +345.7 / +538.7 / +643.0 ps
   * - Hold, both modes, SS / TT / FF
     - +2.3 / +7.4 / +2.6 ps
     - +3.0 / +10.4 / +3.1 ps
   * - Worst slew at SS
     - 271.6 ps
     - 258.1 ps
   * - Port skew of ``core_clk`` at SS
     - 27.9 ps
     - 24.8 ps
   * - Clock skew
     - 60.9 ps
     - 65.1 ps
   * - Insertion delay of ``core_clk`` at SS
     - 373.4 ps
     - 374.3 ps
   * - Clock slew at TT
     - 53.6 ps
     - 54.7 ps
   * - IR drop, VDD / VSS
     - 1.07% / 0.84%
     - 1.04% / 0.84%
   * - Power on the workload, TT
     - 42.19 mW
     - 42.18 mW
   * - Placed cells, cell area
     - 81,482, 11,525.6 um2
     - 81,474, 11,526.2 um2
   * - Wire length
     - 664,842 um
     - 664,529 um
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Stall enable, worst setup at SS
     - +66.0 ps
     - +58.4 ps
   * - Challenge broadcast, worst setup at SS
     - +579.1 ps
     - +573.4 ps

R12's worst paths in sign-off:

- setup at SS: ``u_round_ctrl/odd_select_copy[7].odd_select_q`` to
  ``u_mul_pool/multiplier[1].operand_b_q[92]``, +18.9 ps, the beat select
  as in R10 and R11;
- hold at SS and TT: ``west_data[443]`` to
  ``u_ingress/buffer[0].data_q[443]``, +3.0 ps and +10.4 ps;
- hold at FF: ``u_writeback/even_data_q[21]`` to
  ``u_code_even/u_mem/wd_in[21]``, +3.1 ps;
- slew at SS: ``u_twiddle/challenge_q[55]`` at 258.1 ps against 320 ps;
- port skew at SS: ``u_round_ctrl/challenge_load`` at 399.1 ps against a
  mean of 374.3 ps over the 3,928 port registers;
- IR drop: 7.3 mV on VDD at ``input4`` (2.7 um, 255.2 um), the north-west
  corner; 5.9 mV on VSS at ``clkbuf_1_0_0_core_clk``.

Stall enable and challenge broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-stall-chal`` on R12's final database with its extraction at SS
(``scripts/stall_chal_slack.tcl``), its summary lines and the full worst
path of each::

    Stall to every endpoint                          58.4 ps over  1167 endpoints, worst u_ingress/stall_copy[7].stall_q$_DFF_P_/QN -> u_mul_pool/multiplier[1].u_gate_operand/u_icg/ENA
    Stall to clock gate enables                      58.4 ps over    34 endpoints, worst u_ingress/stall_copy[7].stall_q$_DFF_P_/QN -> u_mul_pool/multiplier[1].u_gate_operand/u_icg/ENA
    Any path through clock gate enables              21.4 ps over    42 endpoints, worst u_round_ctrl/remaining_q[7]$_SDFFE_PP0P_/QN -> u_mul_pool/multiplier[0].u_gate_operand/u_icg/ENA
    Challenge capture to its consumers              573.4 ps over   512 endpoints, worst u_round_ctrl/challenge[46]$_DFFE_PP_/QN -> u_twiddle/challenge_q[46]$_DFF_P_/D

    Startpoint: u_ingress/stall_copy[7].stall_q$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_mul_pool/multiplier[1].u_gate_operand/u_icg
              (rising clock gating-check end-point clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Corner: slow

      Delay    Time   Description
    ---------------------------------------------------------
       0.00    0.00   clock core_clk (rise edge)
     415.03  415.03   clock network delay (propagated)
       0.00  415.03 ^ u_ingress/stall_copy[7].stall_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      66.11  481.14 v u_ingress/stall_copy[7].stall_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      18.19  499.33 ^ u_ingress/_09824_/Y (INVx1_ASAP7_75t_R)
      55.75  555.08 ^ u_ingress/_17176_/Y (BUFx2_ASAP7_75t_L)
      42.70  597.78 ^ u_round_ctrl/_1935_/Y (BUFx2_ASAP7_75t_SL)
      45.72  643.51 ^ u_round_ctrl/_2370_/Y (BUFx2_ASAP7_75t_SL)
      61.57  705.07 ^ u_round_ctrl/_2847_/Y (BUFx2_ASAP7_75t_SL)
      69.70  774.77 ^ u_round_ctrl/_2851_/Y (AND3x1_ASAP7_75t_R)
      38.59  813.36 ^ u_round_ctrl/_2852_/Y (AO21x2_ASAP7_75t_R)
      38.68  852.04 ^ _21_/Y (AND2x2_ASAP7_75t_SL)
      47.96  900.00 ^ u_mul_pool/_2343_/Y (BUFx3_ASAP7_75t_SL)
      44.24  944.23 ^ u_mul_pool/_2344_/Y (BUFx3_ASAP7_75t_SL)
      39.78  984.01 ^ u_mul_pool/_3656_/Y (AO21x1_ASAP7_75t_SL)
       2.11  986.12 ^ u_mul_pool/multiplier[1].u_gate_operand/u_icg/ENA (ICGx1_ASAP7_75t_R)
             986.12   data arrival time

     937.50  937.50   clock core_clk (rise edge)
     207.07 1144.57   clock network delay (propagated)
     -28.00 1116.57   clock uncertainty
       0.00 1116.57   clock reconvergence pessimism
            1116.57 ^ u_mul_pool/multiplier[1].u_gate_operand/u_icg/CLK (ICGx1_ASAP7_75t_R)
     -72.09 1044.48   library setup time
            1044.48   data required time
    ---------------------------------------------------------
            1044.48   data required time
            -986.12   data arrival time
    ---------------------------------------------------------
              58.36   slack (MET)

    Startpoint: u_round_ctrl/challenge[46]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_twiddle/challenge_q[46]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Corner: slow

      Delay    Time   Description
    ---------------------------------------------------------
       0.00    0.00   clock core_clk (rise edge)
     408.45  408.45   clock network delay (propagated)
       0.00  408.45 ^ u_round_ctrl/challenge[46]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      64.23  472.68 v u_round_ctrl/challenge[46]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      33.71  506.39 ^ u_round_ctrl/_1748_/Y (INVx1_ASAP7_75t_R)
      45.40  551.80 ^ wire27130/Y (BUFx3_ASAP7_75t_R)
      42.44  594.24 ^ wire27129/Y (BUFx2_ASAP7_75t_L)
      42.68  636.92 ^ wire27128/Y (BUFx2_ASAP7_75t_L)
       3.61  640.53 ^ u_twiddle/challenge_q[46]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
             640.53   data arrival time

     937.50  937.50   clock core_clk (rise edge)
     337.35 1274.85   clock network delay (propagated)
     -28.00 1246.85   clock uncertainty
       0.00 1246.85   clock reconvergence pessimism
            1246.85 ^ u_twiddle/challenge_q[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -32.94 1213.91   library setup time
            1213.91   data required time
    ---------------------------------------------------------
            1213.91   data required time
            -640.53   data arrival time
    ---------------------------------------------------------
             573.38   slack (MET)

Not checked in R12: why the clock tree stage's mirroring differs by one
instance between two runs at the same thread count; whether the mutant
check's tool error recurs; and a placement that keeps the ring node on one
side of the memory row. Hold stays thin (+3.0 ps at SS, +3.1 ps at FF).
