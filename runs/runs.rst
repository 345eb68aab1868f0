Runs
====

Each row is a run of the flow that decided something. Slack is setup slack
at SS in ``func``: with placement parasitics, from the flow's own report,
for the placement runs, and after extraction for the routed runs.
Hold, overflow and DRC count stay empty until a run reaches the clock tree,
global route and detailed route.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Multipliers
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Logic area
     - Record
   * - P1
     - first complete RTL
     - 3
     - placement
     - -270.4 ps
     - -1,863 ns
     - not run
     - not run
     - not run
     - 10,295.6 um2
     - ``p1_first_placement.rst``
   * - P2
     - operand registers, registered north transfers
     - 3
     - placement
     - -35.7 ps
     - -118.8 ps
     - not run
     - not run
     - not run
     - 10,818.3 um2
     - ``p2_p3_placement.rst``
   * - P3
     - as P2
     - 2
     - placement
     - -7.6 ps
     - -38.4 ps
     - not run
     - not run
     - not run
     - 8,627.6 um2
     - ``p2_p3_placement.rst``
   * - P4
     - as P2
     - 2
     - placement, committed flow scripts
     - -18.5 ps
     - -240.1 ps
     - +17.2 ps at SS, -16.1 ps at FF, before the clock tree
     - not run
     - not run
     - 8,627.6 um2
     - ``p4_placement.rst``
   * - R1
     - before the operand registers
     - 3
     - routed, GDS
     - -151.7 ps (extracted)
     - -54.9 ns
     - -3.9 ps at SS, -4.5 ps at FF
     - 0
     - 0
     - 21,692 um2 (all cells)
     - ``r1_first_route.rst``
   * - R2
     - frozen RTL (``d3228d1``)
     - 2
     - sign-off, from a clean checkout
     - -66.5 ps (sign-off, extracted)
     - -277.5 ps (19 endpoints)
     - +1.1 ps at SS, -5.0 ps at FF
     - 0
     - 0
     - 11,359.6 um2 (all cells)
     - ``r2_first_signoff.rst``
   * - R3
     - challenge captured by input select (``9b9fb18``)
     - 2
     - sign-off, ``SIGNOFF OPEN``
     - -41.5 ps (sign-off, extracted)
     - -131.9 ps (8 endpoints)
     - +12.3 ps at SS, -5.7 ps at FF
     - 0
     - 0
     - 11,433.4 um2 (all cells)
     - ``r3_signoff.rst``
   * - R4
     - as R3 (``ce15122``)
     - 2
     - sign-off from a clean checkout in one run, ``SIGNOFF FAIL`` (record)
     - -72.9 ps (sign-off, extracted)
     - -260.0 ps (14 endpoints)
     - +9.9 ps at SS, -6.8 ps at FF
     - 0
     - 0
     - 11,430.4 um2 (all cells)
     - ``r4_signoff.rst``
   * - R5
     - as R3; R4's routed database, then the repair of the routed wires (``444f17a``)
     - 2
     - sign-off, ``SIGNOFF FAIL`` (record, a stale pending row)
     - -8.6 ps (sign-off, extracted)
     - -16.4 ps (2 endpoints)
     - +11.1 ps at SS, +5.8 ps at FF
     - 0
     - 0
     - 11,449.1 um2 (all cells)
     - ``r5_eco.rst``
   * - R6
     - as R3; R4's routed database, then the repair with a 30 ps setup margin (``b796119``)
     - 2
     - sign-off, ``SIGNOFF FAIL`` (slack, clocks; pending list empty)
     - -14.4 ps (sign-off, extracted)
     - -14.4 ps (1 endpoint)
     - +13.9 ps at SS, +4.5 ps at FF
     - 0
     - 0
     - 11,450.0 um2 (all cells)
     - ``r6_eco.rst``
   * - E4
     - as R3; R4's routed database, the repair stage routing only the nets that the repair touched (attempt 4)
     - 2
     - repair stage, detailed route stopped by DRT-1231 in its third iteration
     - +30.0 ps (after the repair, before routing)
     - 0
     - +8.0 ps at FF, +16.8 ps at TT (after the repair)
     - 0
     - 1,540 after the second iteration
     - not measured
     - ``eco_incremental.rst``
   * - R7
     - 16 beat select copies; fresh clone, empty build, release run (``37d5620``)
     - 2
     - sign-off, ``SIGNOFF FAIL`` (slack: hold at FF; electrical: 2 slew pins; goals: die area)
     - +11.5 ps (sign-off, extracted)
     - 0
     - +16.9 ps at SS, +13.7 ps at TT, -3.3 ps at FF
     - 0
     - 0
     - 11,543.5 um2 (all cells)
     - ``r7_release.rst``
   * - R8
     - as R7; R7's stages through the repair stage, then the hold stage (``209470b``)
     - 2
     - sign-off, ``SIGNOFF FAIL`` (electrical: 2 slew pins; goals: die area)
     - +11.5 ps (sign-off, extracted)
     - 0
     - +16.9 ps at SS, +13.7 ps at TT, +6.1 ps at FF
     - 0
     - 0
     - 11,543.5 um2 (all cells)
     - ``r7_release.rst``
   * - R9
     - as R7; R7's stages through the repair stage, then the hold stage with slew swaps (``f56948d``)
     - 2
     - sign-off, ``SIGNOFF FAIL`` (goals: die area)
     - +11.5 ps (sign-off, extracted)
     - 0
     - +16.9 ps at SS, +13.7 ps at TT, +6.1 ps at FF
     - 0
     - 0
     - 11,543.5 um2 (all cells)
     - ``r7_release.rst``
   * - R10
     - 8 beat select copies again (``8f488e8``); fresh clone, empty build
     - 2
     - sign-off, ``SIGNOFF FAIL`` (electrical: 6 slew pins on ``net175``)
     - +16.8 ps (sign-off, extracted)
     - 0
     - +14.7 ps at SS, +14.9 ps at TT, +4.3 ps at FF
     - 0
     - 0
     - 11,469.3 um2 (all cells)
     - ``r10_closure.rst``
   * - R11
     - as R10; R10's stages through the route stage, then the repair stage with a 40% slew margin and the rest (``90a640c``)
     - 2
     - sign-off, ``SIGNOFF PASS``
     - +19.4 ps (sign-off, extracted)
     - 0
     - +2.3 ps at SS, +7.4 ps at TT, +2.6 ps at FF
     - 0
     - 0
     - 11,525.6 um2 (all cells)
     - ``r10_closure.rst``
   * - Release sign-off at ``c84725e``
     - as R11; ``make signoff`` with ``--release`` at ``c84725e`` on R11's build, superseded by R12
     - 2
     - sign-off, ``SIGNOFF PASS`` (28 passed)
     - +19.4 ps (sign-off, extracted)
     - 0
     - +2.3 ps at SS, +7.4 ps at TT, +2.6 ps at FF
     - 0
     - 0
     - 11,525.6 um2 (all cells)
     - ``r10_closure.rst``
   * - R12
     - as R11; release 1.0, ``make signoff`` with ``--release`` from an empty build at ``1b2d420``
     - 2
     - sign-off, ``SIGNOFF FAIL`` (mutants: a tool error, ``Text file busy``); sign-off again on its build, ``SIGNOFF PASS`` (28 passed)
     - +18.9 ps (sign-off, extracted)
     - 0
     - +3.0 ps at SS, +10.4 ps at TT, +3.1 ps at FF
     - 0
     - 0
     - 11,526.2 um2 (all cells)
     - ``r12_release.rst``
   * - T1 to T4
     - as R12; the clock tree stage from R12's stitch with chains in the tree's order, a lower balancing target, new hold margins, and the ring node fenced in the strip
     - 2
     - clock tree (T1), global route (T2 to T4)
     - +1.1 ps (T3, after the repair at global route)
     - 0
     - +18.6 ps at SS, +9.3 ps at FF (T3, global route)
     - 0
     - not run
     - 10,656.6 um2 (T3, all cells after the tree)
     - ``r13_trials.rst``
   * - R13
     - as R12; release 1.1's first build, ``make signoff`` with ``--release --record`` from an empty build at ``037351b``
     - 2
     - back-end checks, all passed; sign-off refused ``--release`` with ``--record``; hold stage left -3.7 ps at SS
     - +7.9 ps (flow, extracted)
     - 0
     - -3.7 ps at SS, +3.0 ps at TT, +3.9 ps at FF (flow)
     - 0
     - 0
     - 10,798.3 um2 (all cells)
     - ``r13_release.rst``
   * - R14
     - as R13; R13's build from the hold stage on at ``e98b526``, ``make signoff`` with ``--record``
     - 2
     - sign-off with ``--record``, ``SIGNOFF PASS`` (28 passed, the lock compared)
     - +7.9 ps (sign-off, extracted)
     - 0
     - +9.6 ps at SS, +9.8 ps at TT, +6.3 ps at FF
     - 0
     - 0
     - 10,798.3 um2 (all cells)
     - ``r13_release.rst``
   * - R15
     - as R14; release 1.1, ``make signoff`` with ``--release`` from an empty build at ``1dc4033``, beside the lock
     - 2
     - sign-off, ``SIGNOFF PASS`` (29 passed, the lock and the record compared); the same DEF as R13 and R14 at every stage
     - +7.9 ps (sign-off, extracted)
     - 0
     - +9.6 ps at SS, +9.8 ps at TT, +6.3 ps at FF
     - 0
     - 0
     - 10,798.3 um2 (all cells)
     - ``r15_release.rst``
   * - T5 to T9
     - release 1.1's RTL at MULTIPLIERS = 3 (``sfe3``); T6 and T9 delay clock gates above them, T7 and T8 fence the ring clock's cells
     - 3
     - clock tree (T5, T6, T9), placement (T8); T7 stopped in global placement (``RSZ-2008``)
     - +1.6 ps (T5), -0.1 ps (T6), tree stage
     - 0 (T5), -0.1 ps (T6)
     - +12.0 ps at SS, +6.3 ps at FF (T5, tree stage)
     - not run
     - not run
     - 12,289.3 um2 (T5, placed cells without taps)
     - ``t5_sfe3_trials.rst``
   * - R16
     - release 1.1's RTL, the flow of ``101007a`` (the tree timed anew with its wires); ``make signoff`` of ``sfe``
     - 2
     - global route; stopped in detailed routing to leave memory for R17
     - +0.3 ps (after the repair at global route)
     - 0
     - +14.4 ps at SS, +9.1 ps at FF (global route)
     - 0
     - not run
     - not read
     - ``r17_sfe3.rst``
   * - R17
     - as T6; ``sfe3``'s first build, the flow of ``c5e72eb``, ``make LEVEL=sfe3 signoff``
     - 3
     - sign-off, ``SIGNOFF FAIL`` (27 passed; failed: ir at 3.10% on VDD, record with no row)
     - +15.0 ps (sign-off, extracted)
     - 0
     - +11.2 ps at SS, +8.7 ps at TT, +2.3 ps at FF
     - 0
     - 0
     - 13,151.6 um2 (standard cells)
     - ``r17_sfe3.rst``
   * - T10
     - as R17; ``sfe3``'s grid rebuilt on R17's routed database in six ways, and its IR drop solved with R17's instance powers
     - 3
     - IR analysis only
     - not run
     - not run
     - not run
     - not run
     - not run
     - as R17
     - ``t10_sfe3_grid.rst``
   * - R18
     - as R17; the flow of ``f5f9933`` (VDD first among ``sfe3``'s M9 straps), ``make LEVEL=sfe3 signoff``
     - 3
     - sign-off, ``SIGNOFF FAIL`` (27 passed; failed: slack, hold at FF -5.0 ps into a memory)
     - +20.7 ps (sign-off, extracted)
     - 0
     - +3.8 ps at SS, +10.9 ps at TT, -5.0 ps at FF
     - 0
     - 0
     - 13,148.8 um2 (standard cells)
     - ``r18_sfe3.rst``
   * - R19
     - release 1.1's RTL, the flow of ``3556187``; ``make signoff`` of ``sfe``
     - 2
     - detailed routing, killed for want of memory beside R18's sign-off
     - +0.3 ps (after the repair at global route)
     - 0
     - +14.4 ps at SS, +9.1 ps at FF (global route)
     - 0
     - not run
     - not read
     - ``r18_sfe3.rst``
   * - R20
     - as R18; R18's build from the hold stage, with the hold stage of ``7de652c``
     - 3
     - sign-off, ``SIGNOFF PASS`` (28 passed; record written), not a release run
     - +20.7 ps (sign-off, extracted)
     - 0
     - +3.8 ps at SS, +10.9 ps at TT, +3.6 ps at FF
     - 0
     - 0
     - 13,148.8 um2 (standard cells)
     - ``r18_sfe3.rst``
   * - R21
     - release 1.2 of ``sfe``, ``make signoff`` with ``--release`` from an empty build at ``dabdc18``, beside the lock
     - 2
     - sign-off, ``SIGNOFF PASS`` (29 passed, the lock and the record compared)
     - +8.8 ps (sign-off, extracted)
     - 0
     - +7.2 ps at SS, +12.1 ps at TT, +6.8 ps at FF
     - 0
     - 0
     - 10,789.6 um2 (standard cells)
     - ``r21_r22_release.rst``
   * - R22
     - release 1.2 of ``sfe3``, ``make LEVEL=sfe3 signoff`` with ``--release`` from an empty build at ``dabdc18``, beside the lock
     - 3
     - sign-off, ``SIGNOFF PASS`` (29 passed, the lock and the record compared); every figure equal to R20's
     - +20.7 ps (sign-off, extracted)
     - 0
     - +3.8 ps at SS, +10.9 ps at TT, +3.6 ps at FF
     - 0
     - 0
     - 13,148.8 um2 (standard cells)
     - ``r21_r22_release.rst``
   * - T11
     - the released RTL as ``sfe_1g2`` at 833.3 ps (``8eec488``), ``make LEVEL=sfe_1g2 cts``
     - 2
     - clock tree
     - -37.0 ps (tree, estimated)
     - -0.113 ns
     - +10.5 ps at SS, +5.2 ps at FF
     - not run
     - not run
     - 8,721.0 um2 synthesized (``sfe``'s netlist)
     - ``t11_1g2_trials.rst``
   * - T12
     - the first remedies of ``2966fb3`` with the north ports' registers alone moved into the band
     - 2
     - clock tree
     - -137.0 ps (tree, estimated)
     - -7.946 ns
     - +10.8 ps at SS
     - not run
     - not run
     - 9,025.5 um2 synthesized
     - ``t11_1g2_trials.rst``
   * - T13
     - as T12 with the port logic in the band (``2966fb3``); routed with the twiddle nets spaced, stopped in detailed routing
     - 2
     - clock tree; detailed routing stopped
     - -2.1 ps (tree, estimated)
     - -0.002 ns
     - +12.1 ps at SS, -15.8 ps at FF
     - 0
     - 16,322 after 28 minutes of the second pass
     - 9,025.5 um2 synthesized
     - ``t11_1g2_trials.rst``
   * - R23
     - T13's tree, the route stage alone without net spacing (``be9eb81``'s flow), then the repair stage, stopped in its routing
     - 2
     - detailed routing (2 h 36 min); repair stage up to its routing
     - -8.9 ps extracted; +2.3 ps after the repair, before routing (estimated)
     - -0.034 ns extracted
     - -3.9 ps at SS, -16.2 ps at FF extracted; -10.9 ps at FF after the repair
     - 0
     - 0
     - 9,025.5 um2 synthesized
     - ``t11_1g2_trials.rst``
   * - T14
     - T13's stitched database, the tree's wires at most 60 um between buffers (``079192b``'s flow)
     - 2
     - clock tree
     - -10.8 ps (tree, estimated)
     - -0.028 ns
     - +8.8 ps at SS, +5.7 ps at FF
     - not run
     - not run
     - 9,025.5 um2 synthesized
     - ``t11_1g2_trials.rst``
   * - R24
     - the frozen grade (``079192b``), ``make LEVEL=sfe_1g2 signoff`` with ``--release --record`` from a fresh clone and an empty build; lost with its machine in the repair stage, after the repair and before its reroute (+7.9 ps at SS, +8.0 ps hold at FF, estimated)
     - 2
     - the repair stage, before its reroute
     - -29.1 ps extracted before the repair stage (-5.4 ps after the repair at global routing, estimated)
     - -0.224 ns extracted
     - +0.3 ps at SS, -6.5 ps at FF extracted
     - 0
     - 0
     - 9,025.5 um2 synthesized
     - ``t11_1g2_trials.rst``
   * - R28
     - the ring node's status mend (``baa60a0``), ``make signoff`` from a fresh clone and an empty build, sign-off by hand with ``--release``
     - 2
     - sign-off, ``SIGNOFF PASS``
     - +2.1 ps
     - 0
     - +5.7 ps at SS, +11.2 ps at TT, +6.0 ps at FF
     - 0
     - 0
     - 10,851 um2 (standard cells)
     - ``r28_r30_release.rst``
   * - R29
     - the ring node's status mend (``baa60a0``), ``make LEVEL=sfe3 cts`` from a fresh clone and an empty build
     - 3
     - clock tree
     - +1.4 ps (tree, estimated)
     - 0
     - +10.4 ps at SS, +6.1 ps at FF
     - not run
     - not run
     - 19,340.6 um2 of instances at the floorplan, memories included
     - ``r28_r30_release.rst``
   * - R30
     - the ring node's status mend on the frozen grade (``baa60a0``), ``make LEVEL=sfe_1g2 cts`` from a fresh clone and an empty build
     - 2
     - clock tree
     - -3.9 ps (tree, estimated)
     - -0.006 ns
     - +13.0 ps at SS, +6.4 ps at FF
     - not run
     - not run
     - 17,448.2 um2 of instances at the floorplan, memories included
     - ``t11_1g2_trials.rst``
   * - R31
     - ``sfe3`` with the ring node's status mend, ``make LEVEL=sfe3 signoff`` with ``--release`` on R29's clone and build, from its tree
     - 3
     - route stage; lost with its machine in the repair stage
     - -19.6 ps (extracted)
     - -0.119 ns
     - +9.2 ps at SS, -4.3 ps at FF (extracted)
     - 0
     - 0
     - 19,340.6 um2 of instances at the floorplan, memories included
     - ``r31_sfe3.rst``
   * - R32
     - ``sfe3`` with the ring node's status mend (``c89a0fe``, the RTL and flow of ``baa60a0``), ``make LEVEL=sfe3`` to the repair stage from a fresh clone and an empty build on a new machine; from the hold stage on, ``make LEVEL=sfe3 signoff`` with ``--release`` in a fresh clone of ``f9dd095`` on the same build
     - 3
     - sign-off, ``SIGNOFF PASS`` with ``--release``
     - +18.0 ps
     - 0
     - +6.8 ps at SS, +8.2 ps at TT, +6.2 ps at FF
     - 0
     - 0
     - 13,137.4 um2 (standard cells)
     - ``r32_r33.rst``
   * - R33
     - ``sfe`` with the ring node's status mend (``c89a0fe``), ``make cts`` from a fresh clone and an empty build on a new machine; from the route stage on, in a fresh clone of ``f9dd095`` on the same build; from the back-end checks on, ``make signoff`` with ``--release`` in a fresh clone of ``0167e05`` on the same build
     - 2
     - sign-off, ``SIGNOFF PASS`` with ``--release``
     - +2.1 ps
     - 0
     - +5.7 ps at SS, +11.2 ps at TT, +6.0 ps at FF
     - 0
     - 0
     - 10,851.3 um2 (standard cells)
     - ``r32_r33.rst``
   * - R34
     - the ring node's status mend on the frozen grade (``f9dd095``, the RTL and flow of ``baa60a0``), ``make LEVEL=sfe_1g2`` to the tree from an empty build on the machine of R32
     - 2
     - clock tree
     - -3.9 ps (tree, estimated)
     - -0.006 ns
     - +13.0 ps at SS, +6.4 ps at FF
     - not run
     - not run
     - not read
     - ``r32_r33.rst``
   * - T15
     - as R32; sign-off's power and IR checks on R32's database with the workload run of the bench before ``58be905`` (east holds)
     - 3
     - power and IR analysis only
     - not run
     - not run
     - not run
     - not run
     - not run
     - as R32
     - ``t15_sfe3_vss_drop.rst``
   * - R35
     - as R34 (``0167e05``, the flow of ``baa60a0``), ``make LEVEL=sfe_1g2`` to the route stage on R34's build
     - 2
     - detailed routing, stopped in its second pass
     - -2.5 ps (repair at global routing, estimated)
     - -0.004 ns
     - +10.2 ps at SS, +6.7 ps at FF (estimated)
     - 0
     - 19,574 after the first pass
     - not read
     - ``r32_r33.rst``
   * - R36
     - ``sfe`` with the grid's V8 mend (``9dc3a2d``), ``make signoff`` with ``--release`` from a fresh clone and an empty build on a new machine to the tree; taken on at ``8428a8c`` (route and repair, M3 obstructions), ``2678aee`` (hold stage with its setup pass) and ``703a727`` (finish to sign-off) on the same build
     - 2
     - sign-off, ``SIGNOFF PASS`` with ``--release``; the whole-die cut and metal gap checks fail
     - +4.0 ps
     - 0
     - +9.0 ps at SS, +12.1 ps at TT, +6.1 ps at FF
     - 0
     - 0
     - 10,852 um2 (cell area)
     - ``r36_cut_spacing.rst``
   * - R37
     - as R36, taken on from R36's hold stage at ``f130af7`` (the tips stage), ``make signoff`` with ``--release``
     - 2
     - sign-off, ``SIGNOFF PASS`` with ``--release``; the whole-die metal gap check passes, the cut check fails (V1 and V2 corner pairs)
     - +4.0 ps
     - 0
     - +9.0 ps at SS, +12.1 ps at TT, +6.1 ps at FF
     - 0
     - 0
     - 10,852 um2 (cell area)
     - ``r37_tip_patches.rst``
   * - R38
     - as R36 to the tree, copied to a build of its own and taken on from the route stage with V1 and V2 cuts kept 27 nm apart corner to corner (``f90ea6d``'s flow), ``make signoff`` with ``--release``
     - 2
     - hold stage; tips stage and sign-off not ended when recorded
     - +3.9 ps (hold stage; -19.2 ps after the repair stage)
     - 0
     - +6.2 ps at SS, +6.1 ps at FF
     - 0
     - 0 (route and repair stages)
     - not read
     - ``r38_cut_corners.rst``
