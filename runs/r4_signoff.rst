Run R4: one uninterrupted make signoff from a clean checkout
============================================================

R4 is ``make signoff NUM_CORES=8`` in a fresh clone at commit ``ce15122``
(the present RTL, with the reset ports bounded by their maximum delays
alone), with an empty ``build/`` and nothing else memory-hungry beside it.
It ran from synthesis to the sign-off's verdict in one go, in 1 h 59 min:

::

    Every back-end check passed
    SIGNOFF FAIL sfe (not signed off): 25 passed; failed: record; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    real	118m39.651s

The stages up to the tree gave the same figures as R3 to the tenth of a
picosecond (tree -158.0 ps, balancing 409.2 to 461.8 ps); from the tree's
repair on they differ, since R3's flow still had the reset ports' input
delay.

Stages
------

=====================================  =====================================
Figure                                 R4
=====================================  =====================================
Synthesized cells                      60,680 (8,721.0 um2)
Die, utilization at the floorplan      127.98 x 255.96 um, 53.02%
After the tree, at SS                  setup -158.0 ps, hold -68.4 ps
Branches balanced                      679, mean arrivals 409.2 to 461.8 ps
After the tree and repair, SS / FF     setup -0.3 ps, hold +16.1 / +11.5 ps
Global routing                         overflow 0, 784,176 um
After repair at global routing         setup +1.5 ps, hold +17.5 / +8.0 ps
Detailed routing                       45 minutes, peak 30.2 GB, 0 violations
Final, flow's own extraction, SS       setup -72.9 ps (TNS -260.0 ps), hold +9.9 ps
Final, flow's own extraction, FF       setup +202.0 ps, hold -5.6 ps
Cell area after routing                19,995 um2 with the memories (62%)
=====================================  =====================================

Global routing's estimate put setup at +1.5 ps; the extracted wires put it
at -72.9 ps. The worst path shows why:

::

    Startpoint: u_twiddle/read_high_q$_SDFFE_PP0P_
    Endpoint: u_mul_pool/multiplier[0].operand_a_q[108]$_DFF_P_
    Fanout    Cap   Slew  Delay   Time   Description
         4   19.7  176.6  157.1  593.9 ^ u_twiddle/read_high_q$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_R)
        10    9.1   77.0  115.1  709.0 ^ u_twiddle/_1376_/Y (BUFx2_ASAP7_75t_R)
        10    6.5   55.4   70.9  779.9 ^ u_twiddle/_1448_/Y (BUFx2_ASAP7_75t_R)
         1    1.1   16.8   42.5  822.4 ^ u_twiddle/_1499_/Y (AND2x2_ASAP7_75t_R)
         2   27.3  429.8  188.1 1010.5 ^ u_twiddle/_1500_/Y (AO21x1_ASAP7_75t_R)
    ...
                                 -72.9   slack (VIOLATED)

A one-times AO-gate drives 27.3 fF of routed wire at 430 ps of slew. The
same gates head the list of slew misses, so the setup and the slew misses
have one cause: drivers sized on global routing's estimate of a few long
nets, whose routed wires came out longer or higher in resistance. Only a
repair on the extracted wires sees them.

.. image:: r4_routed.png
   :width: 200

Project checks on the final database
------------------------------------

``make check-backend`` ended with ``Every back-end check passed``:
``SCAN SHIFT PASS: 9 chains``; ``FOURSTATE PASS: 18 control outputs known
in all 205 samples``; clock skew 68.8 ps at SS and 67.9 ps at FF against
80 ps; clock slew reported (memory clock gates 130.9 ps at SS), not judged,
since the constraints set no clock-path limit; ``SLVT SHARE PASS: 17.3% of
80697 cells``; ``UTILIZATION PASS: start 53.02% for the planned 53%, final
61.82%``; stall +16.4 ps and challenge +511.8 ps, ``STALL_CHAL PASS``.

Sign-off
--------

Twenty-five checks passed (design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions,
goals). The open and failed ones, in the report's words:

::

    OPEN  electrical   7 of 13 items passed, 297 s
        fail slew/func/SS: 94 pins over; worst u_twiddle/_1501_/A2 0.4361 ns (at most 0.32), u_twiddle/_1502_/C 0.4361 ns (at most 0.32)
        fail slew/func/TT: 7 pins over; worst u_ring_node/_1826_/A 0.3482 ns (at most 0.32), u_ring_node/_1489_/A 0.3461 ns (at most 0.32)
        fail slew/func/FF: 4 pins over; worst u_ring_node/_1826_/A 0.3227 ns (at most 0.32), u_ring_node/_1489_/A 0.3204 ns (at most 0.32)
        (the same three in shift)
    OPEN  slack        33 of 36 items passed, 300 s
        fail setup/func/SS: -0.072906 ns (at least 0), u_twiddle/read_high_q$_SDFFE_PP0P_/QN to u_mul_pool/multiplier[0].operand_a_q[108]$_DFF_P_/D; 14 of 21865 endpoints miss, by 0.26 ns in all
        fail hold/func/FF: -0.006826 ns (at least 0), scan_in[0] to u_twiddle/basis_write_data[106]$_DFF_P_/SI; 3 of 21731 endpoints miss, by 0.009728 ns in all
        fail hold/shift/FF: -0.006826 ns (at least 0), scan_in[0] to u_twiddle/basis_write_data[106]$_DFF_P_/SI; 3 of 21731 endpoints miss, by 0.009728 ns in all
    FAIL  record       19 of 20 items passed, 0 s
        fail setup_slack_ns: -0.072906, recorded as -0.041492 (within 0.0187)

``record`` fails because setup came out 31.4 ps worse than R3's recorded
figure. R3 had routed with the reset ports' input delay, which kept the
route stage's repair on that path; R4's repair went to the twiddle paths
on global routing's estimate, and the detailed routes differ.

==============================  ======================
Figure                          R4
==============================  ======================
Setup slack, func, TT / FF      +139.0 ps / +203.5 ps
Setup slack, shift, SS          +308.5 ps
Hold slack, SS / TT             +9.9 ps / +0.8 ps
Clock latency at SS             379.0 ps
Clock skew, port skew           68.1 ps, 46.4 ps
Clock slew                      52.3 ps
IR drop                         1.04% (7.3 mV), an estimate
Power on the workload           42.0 mW, an estimate
DRC                             0 (68 of 338 windows)
Placed cells, cell area         80,697, 11,430.4 um2
Wire length, vias               662,113 um, 748,263
==============================  ======================

What followed
-------------

R4 is the clean full pass that R3 was not. Its misses all come from wires
that only extraction sees, so the repair stage on the routed database
(``flow/eco.tcl``) went back into the flow, now routing again from the kept
guides; run R5 ran it on R4's routed database.
