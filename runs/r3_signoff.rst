Run R3: the changed challenge capture, routed and signed off
============================================================

R3 is ``make signoff`` in a fresh clone at commit ``9b9fb18`` (the challenge
captured through the register's input select, and the port budgets read
again after balancing), at MULTIPLIERS = 2 with eight threads. Three things
happened on the way, and each is listed here because the result depends on
them:

- Its route stage was killed by the kernel for lack of memory in detailed
  routing (29 GB), while the sign-off of run R2 ran beside it. The same
  ``make signoff`` was started again and redid the route stage from the
  start; global routing gave the same slack to the tenth of a picosecond.
- A repair stage on the extracted routed database (``flow/eco.tcl``) was
  put between routing and the fill before the restart. It mended every
  setup, hold and slew miss before routing, but its detailed routing opened
  with 907,961 violations, rising to 1,453,343, and was stopped. The stage
  was taken out, and the fill and final views were built from the routed
  database (``make finish gds``), as in R2.
- The sign-off ran by hand (``signoff run signoff/sfe.toml --record``) from a
  clone at a later commit whose only change to the inputs of sign-off is the
  functional constraints: the reset ports no longer carry an input delay
  besides their maximum delay. R3's flow was built with the earlier
  constraints, which put the reset's path at -17.2 ps.

Stages
------

=====================================  =====================================
Figure                                 R3
=====================================  =====================================
Synthesized cells                      60,680 (8,721.0 um2)
Die, utilization at the floorplan      127.98 x 255.96 um, 53.02%
Placement, at SS                       +1.9 ps, TNS 0
After scan stitching                   -16.6 ps setup, -12.2 ps hold
After the tree, at SS                  setup -158.0 ps, hold -68.4 ps
Branches balanced                      679, mean arrivals 409.2 to 461.8 ps
After the tree and repair, SS / FF     setup -58.5 ps, hold +16.1 / +11.5 ps
After repair at global routing         setup -78.8 ps (the reset path alone)
Detailed routing                       47 minutes, peak 30.1 GB, 0 violations
Final, flow's own extraction, SS       setup -41.5 ps (TNS -149.1 ps), hold +12.4 ps
Final, flow's own extraction, FF       setup +183.9 ps, hold -6.1 ps
Cell area after routing                19,998 um2 with the memories (62%)
=====================================  =====================================

The worst setup paths after routing run from ``u_twiddle/read_high_q`` to
five bits of ``u_mul_pool/multiplier[0].operand_a_q`` (-41.5 to -12.1 ps).
98 pins exceed the 320 ps slew limit at SS after extraction (worst
403.8 ps at ``u_twiddle/_1471_/A2``), many of them on the challenge's copies
into the twiddle and the fold. The repair stage that R3 tried would have
mended them:

::

    Before the repair, extracted
      slow: setup WNS -41.5 TNS -149.1, hold WNS 12.4 TNS 0.0
      fast: setup WNS 183.9 TNS 0.0, hold WNS -6.1 TNS -6.1
    [INFO RSZ-0034] Found 100 slew violations.
    [INFO RSZ-0038] Inserted 159 buffers in 100 nets.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    After the repair, before routing
      slow: setup WNS -17.2 TNS -17.2, hold WNS 12.4 TNS 0.0
      fast: setup WNS 183.9 TNS 0.0, hold WNS 5.2 TNS 0.0

.. image:: r3_routed.png
   :width: 200

Project checks on the final database
------------------------------------

``make check-backend`` (four threads) ended with ``Every back-end check
passed``:

- ``SCAN SHIFT PASS: 9 chains`` and ``FOURSTATE PASS: 18 control outputs
  known in all 205 samples``.
- Clock skew 64.8 ps at SS (386.9 to 451.6 ps) and 70.6 ps at FF, against
  80 ps.
- Clock slew reported, not judged, since the constraints set no clock-path
  transition limit.
- ``SLVT SHARE PASS: 17.2% of 80737 cells, within 25%``.
- ``UTILIZATION PASS: start 53.02% for the planned 53%, final 61.83%``.
- Stall to every endpoint and to the clock gate enables +17.2 ps, challenge
  capture to its 512 consumers +514.9 ps, ``STALL_CHAL PASS``.

Sign-off
--------

The run took 15 minutes and wrote ``runs/signoff.csv`` (``--record``). Its
verdict line, and the two checks that stand open:

::

    OPEN  electrical   11 of 13 items passed, 223 s
        fail slew/func/SS: 98 pins over; worst u_twiddle/_1471_/A2 0.4038 ns (at most 0.32), u_twiddle/_1472_/C 0.4038 ns (at most 0.32)
        fail slew/shift/SS: 98 pins over; worst u_twiddle/_1471_/A2 0.4038 ns (at most 0.32), u_twiddle/_1472_/C 0.4038 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 227 s
        fail setup/func/SS: -0.041492 ns (at least 0), u_twiddle/read_high_q$_SDFFE_PP0P_/QN to u_mul_pool/multiplier[0].operand_a_q[113]$_DFF_P_/D; 8 of 21865 endpoints miss, by 0.1319 ns in all
        fail hold/func/FF: -0.005685 ns (at least 0), scan_in[0] to u_twiddle/basis_write_data[106]$_DFF_P_/SI; 1 of 21731 endpoints miss, by 0.005685 ns in all
        fail hold/shift/FF: -0.005685 ns (at least 0), scan_in[0] to u_twiddle/basis_write_data[106]$_DFF_P_/SI; 1 of 21731 endpoints miss, by 0.005685 ns in all
    SIGNOFF OPEN sfe (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed all its items: design, bench, coverage (99.6% of
lines and branches), mutants (29 of 30 and 19 of 20), gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions and
goals. Antenna had nothing to judge, since the kit has no antenna rules.
Among the figures:

==============================  ======================
Figure                          R3
==============================  ======================
Setup slack, func, at TT / FF   +137.4 ps / +208.3 ps
Setup slack, shift, at SS       +306.3 ps
Hold slack, at SS               +12.3 ps
Clock latency at SS             379.5 ps
Clock skew, port skew           64.5 ps, 43.2 ps
Clock slew                      52.4 ps
IR drop                         1.05% (7.3 mV)
Power on the workload           42.0 mW
DRC                             0 (68 of 338 windows)
Placed cells, cell area         80,737, 11,433.4 um2
Wire length, vias               662,328 um, 748,102
==============================  ======================

The setup misses start at ``u_twiddle/read_high_q``, whose select fans out
to the pool's operand registers, and the hold miss is the first flop of
chain 0 right behind its port. Many of the slew misses are on the
challenge's copies into the twiddle and the fold. The repair on extracted
wires mends all three kinds before routing (above), so the open work is a
routing step for it that keeps the routed wires.
