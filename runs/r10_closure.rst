Run R10: the frozen outline from a clean checkout
===================================================

R10 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone
of commit ``8f488e8`` with an empty ``build/``, with nothing else beside its
detailed routing. It took 180 minutes from the start to the sign-off's
verdict.

Cause
-----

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
---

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
------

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
--------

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
