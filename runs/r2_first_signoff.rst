Run R2: first pass from a clean checkout to a routed GDS and sign-off
=====================================================================

R2 is ``make signoff`` in a fresh clone of the repository, at MULTIPLIERS = 2
with eight threads. It was stopped twice before the clock tree and once in
it; each stop led to a commit, after which the same clone was brought up to
date and ``make`` carried on from the first stage whose inputs had changed.

Stops before the clock tree
---------------------------

The flow now times with ``scan_en`` free, so that its hold repair also sees
the scan inputs, which are the shift mode's paths. Timed from its port, the
enable's net of 10,090 scan-flop pins put placement repair at
``worst slack max -1791.2`` with ``Found 10090 endpoints with setup
violations``. Neither sign-off mode times a path from ``scan_en``, because
each holds it by case analysis, so the flow's constraints now set a false
path from it where they leave it free.

The DRC deck, run on the GDS of run R1, flagged ``M6.W.2`` (an M6 shape at
most 640 nm tall) on 54 x 1,574 nm shapes in the memory row. That is the
size of the M6 landing of the memory grid's stacks from the M5 straps to the
1.6 um M8 straps. The stacks now have at most six rows of cuts, which makes
the landings 422 nm tall (``via6_7_120_1600_6_1_78_78: M6 54x422``).

Placement
---------

==============================  ======================
Figure                          R2
==============================  ======================
Synthesized cells               60,319 (8,691.7 um2)
Memories                        6, 8,426.9 um2
Die                             127.98 x 255.96 um
Utilization at the floorplan    52.93%
After design repair at SS       -65.9 ps, TNS -1,342.7 ps
After timing repair at SS       +1.8 ps, TNS 0
After scan stitching            -39.5 ps setup, -11.2 ps hold
==============================  ======================

Clock tree
----------

The first tree took the memories' clock pins off their gates while it was
built, as in R1. The tree builder then treated each bare memory clock gate as
a sink and delayed it to the registers' full latency with a chain of 21
``delaybuf_*_core_clk`` buffers:

::

    1    2.1    8.0   15.0  493.0 ^ delaybuf_41_core_clk/Y (BUFx12f_ASAP7_75t_L)
    4    5.8   11.6   16.9  509.9 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
    1    2.1   35.8   28.7  538.6 ^ u_code_odd/u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
    1   41.3   20.6   25.7  564.3 ^ u_code_odd/u_code_odd_u_mem_clock_driver11108/Y (BUFx12f_ASAP7_75t_L)
              184.8   73.1  637.3 ^ u_code_odd/u_mem/clk (fakeram_256x128)

The memories' clocks came at 684 to 730 ps against 311 to 395 ps for the
register branches, and hold was -395.2 ps at SS. The placer had also put
the four memory clock gates at the middle of the west edge, next to the
clock port and the stall registers, 60 um and more from their memories.

The tree stage now takes the memory clock gates off the clock as well, and
after the tree places each beside its memory's clock pin and hangs it on the
input net of the nearest leaf buffer of the ungated tree. The memories then
arrive at 259 to 268 ps and the registers at up to 429 ps before balancing,
and hold after the tree is -43.1 ps. The balancing target is the latest
register branch, so a memory cannot set it.

==================================  ======================================
Figure                              R2
==================================  ======================================
After the tree, at SS               setup -241.7 ps, hold -43.1 ps
After the tree, at FF               setup +20.6 ps, hold -41.1 ps
Branches balanced                   693, mean arrivals 419.1 to 468.3 ps
Scan inputs given a delay buffer    5,273, 2,242, 443 and 53 in four rounds
After repair, at SS                 setup -150.4 ps (TNS -206.5 ps), hold +16.9 ps
After repair, at FF                 setup +37.9 ps, hold +12.3 ps
Cell area                           19,889 um2 (61% of the core)
Stage time                          12 minutes
==================================  ======================================

The worst path after the tree ran from ``north_chal_valid`` into the enable
of the challenge's clock gate (-111.4 ps with placement parasitics), whose
clock pin came at 118 ps, about 300 ps ahead of the registers:

::

    515.0  793.4 v input external delay
      2.6  796.0 v north_chal_valid (in)
    108.6  973.6 ^ u_round_ctrl/_2149_/Y (NAND2x2_ASAP7_75t_L)
     71.0 1077.7 v u_round_ctrl/_2150_/Y (INVx6_ASAP7_75t_L)
      3.9 1081.6 v u_round_ctrl/u_gate_challenge/u_icg/ENA (ICGx1_ASAP7_75t_R)
           970.2   data required time

A port cannot meet its budget into a clock gate whose clock comes that early.
The RTL change that followed (run R3) captures the challenge through the
register's input select instead. The same report showed that the stage read
the port budgets before balancing moved the mean clock arrival, so its
repair counted them from a stale reference; it now reads them again after
balancing.

Routing and final views
-----------------------

The route stage read the port budgets again from the balanced tree. Global
routing had no overflow, and detailed routing took 59 minutes with eight
threads (peak 30.5 GB) and ended with ``Detailed routing violations: 0``.

=====================================  =====================================
Figure                                 R2
=====================================  =====================================
After global routing, at SS            setup -102.8 ps, hold +18.5 ps
After global routing, at FF            setup +87.7 ps, hold +2.1 ps
After repair at global routing, SS     setup -90.7 ps (TNS -171.4 ps)
After repair at global routing, FF     hold +11.3 ps
Final, flow's own extraction, SS       setup -61.6 ps (TNS -267.8 ps), hold +6.0 ps
Final, flow's own extraction, FF       setup +110.4 ps, hold -3.7 ps
Placed cells                           79,975, 11,359.6 um2 (61.6% with the memories)
Wire length                            659,336 um, 741,912 vias
=====================================  =====================================

Project checks on the final database
------------------------------------

``make check-backend`` ran every check to its end:

- Scan shift failed four of nine chains (``chain 2: 256 bits checked, 132
  wrong``). The kit's flop models switch with no delay, so in Icarus a flop
  whose clock passes more tree buffers took its neighbour's new value in the
  same time step. The simulation now gives the flop outputs 10 ps in a copy
  of the models; on the same netlist it then printed ``SCAN SHIFT PASS: 9
  chains``, and with two scan inputs swapped ``SCAN SHIFT FAIL: 1 of 9
  chains``.
- ``FOURSTATE PASS: 18 control outputs known in all 205 samples``.
- Clock skew 65.2 ps at SS and 54.2 ps at FF against 80 ps.
- Clock slew, with no clock-path limit in the constraints, reported and not
  judged: 47.7 ps at the worst register clock pin at SS, 134.5 ps at the
  clock pin of ``u_basis_lo/u_gate/u_icg``, which hangs on a leaf buffer's
  input net.
- ``SLVT SHARE PASS: 17.4% of 79975 cells, within 25%``.
- ``UTILIZATION PASS: start 52.93% for the planned 53%, final 61.60%``.
- Stall to every endpoint +70.3 ps, stall to clock gate enables +123.2 ps,
  challenge capture to its consumers +527.9 ps, ``STALL_CHAL PASS``.

Sign-off
--------

``signoff run signoff/sfe.toml`` took 15 minutes. Its verdict was ``SIGNOFF
FAIL``, because most rows of ``signoff/pending`` were written before any
routed layout and nothing failed under them any more (``fail pending/*:
nothing fails under the pending row sfe:drc: remove the row`` and so on).
Every check passed its own items except these:

::

    OPEN  electrical   11 of 13 items passed, 222 s
        fail slew/func/SS: 92 pins over; worst u_twiddle/_1471_/A2 0.4309 ns (at most 0.32), u_twiddle/_1472_/C 0.4308 ns (at most 0.32)
        fail slew/shift/SS: 92 pins over; worst u_twiddle/_1471_/A2 0.4309 ns (at most 0.32), u_twiddle/_1472_/C 0.4308 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 226 s
        fail setup/func/SS: -0.06646 ns (at least 0), north_chal_valid to u_round_ctrl/u_gate_challenge/u_icg/ENA; 19 of 21866 endpoints miss, by 0.2775 ns in all
        fail hold/func/FF: -0.005005 ns (at least 0), scan_in[0] to u_twiddle/basis_write_data[40]$_DFF_P_/SI; 1 of 21732 endpoints miss, by 0.005005 ns in all
        fail hold/shift/FF: -0.005005 ns (at least 0), scan_in[0] to u_twiddle/basis_write_data[40]$_DFF_P_/SI; 1 of 21732 endpoints miss, by 0.005005 ns in all
    OPEN  record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for sfe: run once with --record, and commit it

Among the figures: DRC 0 violations (68 of 338 windows), IR drop 1.29%
(9.0 mV), power 41.9 mW on the workload, clock skew 61.4 ps, port skew
31.0 ps, clock latency 384.8 ps at SS, hold +1.1 ps at SS, setup +42.6 ps
at TT and +109.1 ps at FF. ``equiv``, ``rtl``, ``gatesim``, ``crossings``,
``structure``, ``drc``, ``lvs``, ``ir``, ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` passed all their items. The mutant draw
caught 29 of 30 and 19 of 20 (survivors: a ``u_basis_hi`` write-data bit,
and ``!frames_done`` stuck at 1 in the issue decision, which is equivalent,
since ``next_frame_issues_q`` is low whenever ``frames_done`` is high).

.. image:: r2_routed.png
   :width: 200

R2 decided the challenge capture change and the flop delay in the scan
shift simulation. The slew misses sit on nets that the route stage's
repair, with global-route estimates, left within the limit. The repair of the extracted wires that
they call for was written as a stage of its own and tried in run R3, where
its routing step broke.
