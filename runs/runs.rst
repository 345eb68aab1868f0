Runs
====

Each row is a run of the flow that decided something. Slack is setup slack
at SS in ``func`` with placement parasitics, from the flow's own report.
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
