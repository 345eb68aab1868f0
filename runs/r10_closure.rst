Runs R10 and R11: the frozen outline, and sign-off
==================================================

Run R10: the frozen outline from a clean checkout
-------------------------------------------------

R10 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone
of commit ``8f488e8`` with an empty ``build/``, with nothing else beside its
detailed routing. It took 180 minutes from the start to the sign-off's
verdict.

Cause
~~~~~

R9 passed every timing, clock, electrical, DRC and LVS check and failed the
die area goal: the 16 beat select copies of ``e77d2e8`` synthesized to
8,938.3 um² of logic against 8,721.0 um² with 8, and the floorplan, which
sizes the die at 53% utilization, drew 128.79 um x 257.58 um against the
frozen 127.98 um x 255.96 um. At the frozen outline the 16 copies would start
at 53.7%, outside the floorplan check's 53 +/- 0.5%.

R9's own sign-off showed that the copy count was not what R6 had missed by.
Timed at SS on R9's signed-off database and its extraction, every path from
the 16 copies met setup by at least 110.0 ps::

    u_round_ctrl/odd_select_copy[6].odd_select_q$_SDFFE_PP1P_ 110.0 ps  (worst)
    u_round_ctrl/odd_select_copy[3].odd_select_q$_SDFFE_PP1P_ 373.8 ps  (best)

R6's -14.4 ps came from the repair stage's estimate of the nets that it
changed, which the route stage's fitted layer values and the repair stage's
40 ps setup margin address (``runs/correlation.rst``).

Fix
~~~

- ``rtl/sfe_pkg.sv``: SELECT_COPIES back to 8, so the RTL is again that of
  the first change after the freeze (60,680 cells, 8,721.0 um², 53.02% in the
  frozen outline).
- ``scripts/check_floorplan.tcl``: the outline must be the frozen
  127.98 um x 255.96 um. Run on R9's global placement, the check failed as
  it should::

      FAIL: outline 128.790 by 257.580 um is not the one fixed at the RTL freeze, 127.98 by 255.96 um
      Error: check_floorplan.tcl, 460 1 floorplan checks failed

  It passes on R10's (CI at ``8f488e8``).
- ``signoff/pending``: the die area row removed.

Stages
~~~~~~

Synthesis took 2.5 minutes, the floorplan to the power grid 3, global
placement 9, placement and stitching 2, the clock tree 5, routing 60 (41 in
detailed routing), the repair stage 54 (44 in detailed routing, peak
31.9 GB), the hold stage 3.5, fill, the final views and the GDS 6, the
hand-off views and the back-end checks 19, and sign-off 17.

The port registers sat within 21.5 ps of their mean after the tree::

    After the tree and its repair: 3914 port registers of core_clk, mean arrival 420.8, earliest 399.3
      (u_mul_pool/multiplier[0].operand_b_q[62]$_DFF_P_/CLK), latest 436.1 (u_round_ctrl/challenge_load$_SDFF_PP0_/CLK),
      0 beyond 46.9 of the mean

The route stage's repair met setup on its estimate, and the extraction of
its routes missed by 56.4 ps, where R7's had agreed within 4.4 ps::

    After repair at global routing
      slow: setup WNS 3.3 TNS 0.0, hold WNS 22.0 TNS 0.0
    After detailed routing, extracted
      slow: setup WNS -56.4 TNS -307.0, hold WNS 14.4 TNS 0.0
      fast: setup WNS 208.9 TNS 0.0, hold WNS -7.9 TNS -9.8

The worst path is the twiddle unit's ``read_high_q`` to
``multiplier[0].operand_a_q[126]``, through an AO21x1 on 22.2 fF with
355 ps of slew, the same small-driver-on-a-long-wire shape as R4's and R6's
worst paths. The beat select's worst path at that point was -15.8 ps
(``odd_select_copy[2]`` to ``multiplier[0].operand_b_q[62]``), launched at
425.2 ps and captured at 328.6 ps of clock arrival. The repair stage took
both to positive slack with its margin, and its route kept them there::

    After the repair, before routing
      slow: setup WNS 32.5 TNS 0.0, hold WNS 16.6 TNS 0.0
    After the repair and routing, extracted
      slow: setup WNS 16.7 TNS 0.0, hold WNS 14.6 TNS 0.0
      fast: setup WNS 211.0 TNS 0.0, hold WNS 3.9 TNS 0.0
      typical: setup WNS 160.3 TNS 0.0, hold WNS 14.9 TNS 0.0

The hold stage found seven pins over the slew limit at SS after that route
and mended one by threshold voltage::

    Slew round 0: 7 pins over their limit
      input175: BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L for u_ring_node/_1489_/A
      input175: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for u_ring_node/_1497_/A
      u_ring_node/_2176_: AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L for u_ring_node/_2177_/B
    Slew round 1: 6 pins over their limit
    No swap mends the remaining slew misses

Sign-off
~~~~~~~~

::

    FAIL  electrical   11 of 13 items passed, 285 s
            fail slew/func/SS: 6 pins over; worst u_ring_node/_1826_/A 0.3393 ns (at most 0.32), u_ring_node/_1489_/A 0.3383 ns (at most 0.32)
            fail slew/shift/SS: 6 pins over; worst u_ring_node/_1826_/A 0.3393 ns (at most 0.32), u_ring_node/_1489_/A 0.3383 ns (at most 0.32)
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL sfe (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The six pins are the loads of ``net175``, which the south-edge input buffer
of ``ring_in_data[49]`` drives up a channel of the memory row to ring node
logic at y = 103 um. The ring node's cells lie on both sides of the memory
row. The route stage's extraction gave the net 17.1 fF of wire and 242 ps at
its loads, within the repair stage's 15% slew margin, so the repair left it
alone. Its new route then took 27.6 fF, and 391 ps before the hold stage's
swaps. Over the 7,134 nets of more than 5 fF, the repair stage's route
changed the wire capacitance by a factor of 1.00 at the median, 1.20 at the
99th percentile and 1.65 at most (net532; net175 is third at 1.62).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R9
     - R10
   * - Die
     - 33,173.7 um²
     - 32,757.8 um² (goal met)
   * - Setup, func, SS / TT / FF
     - +11.5 / +101.8 / +156.3 ps
     - +16.8 / +159.7 / +210.9 ps
   * - Hold, SS / TT / FF
     - +16.9 / +13.7 / +6.1 ps
     - +14.7 / +14.9 / +4.3 ps
   * - Beat select's worst path at SS
     - +110.0 ps (16 copies)
     - +18.6 ps (8 copies, ``odd_select_copy[5]`` to ``multiplier[1].operand_b_q[99]``)
   * - Slew at SS
     - clean
     - 6 pins over, worst 339.3 ps
   * - Port skew of ``core_clk`` at SS
     - 26.0 ps
     - 32.1 ps
   * - Clock skew
     - 55.0 ps
     - 59.9 ps
   * - IR drop, VDD / VSS
     - 2.40% / 1.31%
     - 1.07% / 0.84%
   * - Power on the workload, TT
     - 42.6 mW
     - 42.0 mW
   * - Placed cells / cell area
     - 81,848 / 11,543.5 um²
     - 81,066 / 11,469.3 um²

The IR drop on VDD is back at R6's level (1.04%) on the frozen outline. Its
worst point is again at the north-west corner (``output1522`` at
2.40 um, 255.15 um), so the 2.40% of R9 came with the larger die; the grid's
corner was not studied further.

Not checked in R10: the repair stage's estimate for the nets that it
changed against their extraction, net by net; why ``net175`` took a longer
route the second time; and the placement of the ring node across the memory
row, which makes its nets cross the row through the 7 um channels.


Run R11: slew repaired for the route's growth
---------------------------------------------

R11 takes R10's stages through the route stage by their content stamps and
runs ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from the repair
stage on, in a fresh clone. Two changes went in:

- ``flow/eco.tcl`` (``ee48fbd``): the repair stage's slew margin from 15%
  to 40%, so that slew is repaired to 1 / 1.65 of the limit, the largest
  growth of wire capacitance that R10's second route gave any net of more
  than 5 fF.
- ``flow/hold_vt.tcl`` (``90a640c``): the hold stage's first run on R11's
  repaired database swapped ``memory_address[1]`` for a hold path at FF and
  then stopped with signal 11 in ``PathExpanded::expand`` on the next path,
  whose object the swap had freed. Each round now takes the paths' start
  cells and end nets by name before it swaps.

The repair stage found 531 pins over the tighter target and repaired them,
where R10's found 132::

    [INFO RSZ-0034] Found 531 slew violations.
    [INFO RSZ-0039] Resized 264 instances.
    [INFO RSZ-0038] Inserted 622 buffers in 296 nets.
    [INFO RSZ-0032] Inserted 20 hold buffers.
    After the repair, before routing
      slow: setup WNS 32.8 TNS 0.0, hold WNS 12.1 TNS 0.0
    After the repair and routing, extracted
      slow: setup WNS 19.4 TNS 0.0, hold WNS 2.6 TNS 0.0
      fast: setup WNS 214.8 TNS 0.0, hold WNS -6.0 TNS -7.9
      typical: setup WNS 161.6 TNS 0.0, hold WNS 10.2 TNS 0.0

Its detailed route took 56 minutes (four of them held while R10's sign-off
finished) with a peak of 32.3 GB, and left no slew miss. The hold stage then
mended the hold paths at FF by threshold voltage alone::

    Slew round 0: 0 pins over their limit
    Threshold voltage round 0: 6 hold paths under 3 ps
      u_round_ctrl/memory_address\[1\]$_SDFFE_PP0N_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
      u_round_ctrl/_3036_: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
      u_round_ctrl/_3044_: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
      u_writeback/odd_data_q\[188\]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
      u_writeback/odd_data_q\[178\]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    Threshold voltage round 1: 2 hold paths under 3 ps
    No swap mends the remaining hold paths
    After the threshold voltage swaps
      slow: setup WNS 19.4 TNS 0.0, hold WNS 2.6 TNS 0.0
      fast: setup WNS 214.8 TNS 0.0, hold WNS 2.6 TNS 0.0

Sign-off
~~~~~~~~

::

    PASS  electrical   13 of 13 items passed, 286 s
    PASS  slack        36 of 36 items passed, 288 s
    SIGNOFF PASS sfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst slew at SS is 271.6 ps (``u_ring_node/_2290_/A``). The worst
setup path at SS is the beat select again, ``odd_select_copy[5]`` to
``multiplier[1].operand_b_q[87]`` at +19.4 ps, and the worst hold paths are
``west_data[440]`` to ``u_ingress/buffer[1].data_q[440]`` at SS (+2.3 ps)
and ``memory_address[1]`` to ``u_code_even/u_mem/addr_in[1]`` at FF
(+2.6 ps).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R10
     - R11
   * - Setup, func, SS / TT / FF
     - +16.8 / +159.7 / +210.9 ps
     - +19.4 / +164.2 / +215.2 ps
   * - Setup, shift, SS
     - +339.4 ps
     - +343.3 ps
   * - Hold, SS / TT / FF
     - +14.7 / +14.9 / +4.3 ps
     - +2.3 / +7.4 / +2.6 ps
   * - Slew at SS
     - 6 pins over, worst 339.3 ps
     - clean, worst 271.6 ps
   * - Port skew of ``core_clk`` at SS
     - 32.1 ps
     - 27.9 ps
   * - Clock skew / insertion delay at SS
     - 59.9 ps / 373.3 ps
     - 60.9 ps / 373.4 ps
   * - IR drop, VDD / VSS
     - 1.07% / 0.84%
     - 1.07% / 0.84%
   * - Power on the workload, TT
     - 42.0 mW
     - 42.2 mW
   * - Stall enable / challenge broadcast, worst setup at SS
     - +64.4 / +567.7 ps
     - +66.0 / +579.1 ps
   * - Placed cells / cell area
     - 81,066 / 11,469.3 um²
     - 81,482 / 11,525.6 um²
   * - Die
     - 32,757.8 um²
     - 32,757.8 um²

Hold at SS fell from +14.7 ps to +2.3 ps: the repair's 622 new buffers and
264 resized cells moved the west input paths' clock and wires, and the hold
stage mends only what is under its 3 ps margin.


Stall enable and challenge broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-stall-chal`` on R11's final database with its extraction at SS
(``scripts/stall_chal_slack.tcl``) gives the worst setup slack of the
stall enable and of the challenge broadcast. Its summary lines, and the
full worst path of each::

    Stall to every endpoint                          66.0 ps over  1167 endpoints, worst u_ingress/stall_copy[7].stall_q$_DFF_P_/QN -> u_mul_pool/multiplier[1].u_gate_operand/u_icg/ENA
    Stall to clock gate enables                      66.0 ps over    34 endpoints, worst u_ingress/stall_copy[7].stall_q$_DFF_P_/QN -> u_mul_pool/multiplier[1].u_gate_operand/u_icg/ENA
    Any path through clock gate enables              34.6 ps over    42 endpoints, worst west_valid -> u_ingress/buffer[2].u_gate_entry/u_icg/ENA
    Challenge capture to its consumers              579.1 ps over   512 endpoints, worst u_round_ctrl/challenge[46]$_DFFE_PP_/QN -> u_twiddle/challenge_q[46]$_DFF_P_/D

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
     415.62  415.62   clock network delay (propagated)
       0.00  415.62 ^ u_ingress/stall_copy[7].stall_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      65.85  481.46 v u_ingress/stall_copy[7].stall_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      18.10  499.57 ^ u_ingress/_09824_/Y (INVx1_ASAP7_75t_R)
      53.84  553.41 ^ u_ingress/_17176_/Y (BUFx2_ASAP7_75t_L)
      42.51  595.91 ^ u_round_ctrl/_1935_/Y (BUFx2_ASAP7_75t_SL)
      46.09  642.00 ^ u_round_ctrl/_2370_/Y (BUFx2_ASAP7_75t_SL)
      59.64  701.64 ^ u_round_ctrl/_2847_/Y (BUFx2_ASAP7_75t_SL)
      69.66  771.30 ^ u_round_ctrl/_2851_/Y (AND3x1_ASAP7_75t_R)
      38.74  810.04 ^ u_round_ctrl/_2852_/Y (AO21x2_ASAP7_75t_R)
      37.94  847.98 ^ _21_/Y (AND2x2_ASAP7_75t_SL)
      43.04  891.02 ^ u_mul_pool/_2343_/Y (BUFx3_ASAP7_75t_SL)
      44.89  935.91 ^ u_mul_pool/_2344_/Y (BUFx3_ASAP7_75t_SL)
      39.63  975.55 ^ u_mul_pool/_3656_/Y (AO21x1_ASAP7_75t_SL)
       2.44  977.99 ^ u_mul_pool/multiplier[1].u_gate_operand/u_icg/ENA (ICGx1_ASAP7_75t_R)
             977.99   data arrival time
    
     937.50  937.50   clock core_clk (rise edge)
     206.66 1144.16   clock network delay (propagated)
     -28.00 1116.16   clock uncertainty
       0.00 1116.16   clock reconvergence pessimism
            1116.16 ^ u_mul_pool/multiplier[1].u_gate_operand/u_icg/CLK (ICGx1_ASAP7_75t_R)
     -72.17 1043.98   library setup time
            1043.98   data required time
    ---------------------------------------------------------
            1043.98   data required time
            -977.99   data arrival time
    ---------------------------------------------------------
              66.00   slack (MET)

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
     410.54  410.54   clock network delay (propagated)
       0.00  410.54 ^ u_round_ctrl/challenge[46]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      64.33  474.87 v u_round_ctrl/challenge[46]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      33.22  508.08 ^ u_round_ctrl/_1748_/Y (INVx1_ASAP7_75t_R)
      43.06  551.14 ^ wire27149/Y (BUFx3_ASAP7_75t_R)
      36.26  587.40 ^ wire27148/Y (BUFx2_ASAP7_75t_L)
      42.29  629.69 ^ wire27147/Y (BUFx2_ASAP7_75t_L)
       3.79  633.49 ^ u_twiddle/challenge_q[46]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
             633.49   data arrival time
    
     937.50  937.50   clock core_clk (rise edge)
     335.94 1273.44   clock network delay (propagated)
     -28.00 1245.44   clock uncertainty
       0.00 1245.44   clock reconvergence pessimism
            1245.44 ^ u_twiddle/challenge_q[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -32.86 1212.58   library setup time
            1212.58   data required time
    ---------------------------------------------------------
            1212.58   data required time
            -633.49   data arrival time
    ---------------------------------------------------------
             579.09   slack (MET)

Not checked in R11: a single ``make signoff`` from an empty build at
``90a640c`` (R11 reused R10's stages through the route stage, whose inputs
are the same by content); whether the 40% margin holds on another route of
the same netlist; and a placement that keeps the ring node on one side of
the memory row.

Release sign-off
~~~~~~~~~~~~~~~~

The first release sign-off was at commit ``c84725e``, which adds R11's figures to
``runs/signoff.csv``; its flow is that of ``90a640c``. In R11's clone,
brought to ``c84725e``, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release``
found every stage up to date by its stamp, ran the hand-off views' copy and
the back-end checks again, all of which passed, and then sign-off, which
compared the figures with R11's record. It took 33 minutes::

    SIGNOFF PASS sfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release did not start from an empty ``build/``: its stages are R10's
(from an empty build at ``8f488e8``) through the route stage and R11's
after it. Run R12 (``runs/r12_release.rst``) built the same flow from an
empty build at ``1b2d420`` and replaces this sign-off as release 1.0.
