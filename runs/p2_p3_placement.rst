Runs P2 and P3: placement with operand registers, at three and two multipliers
==============================================================================

After P1 the RTL gave each multiplier operand registers and registered the
north transfers (see the P1 record). Both pool sizes were then taken through
``make place`` from the same commit, P2 at MULTIPLIERS = 3 with six threads
and P3 at MULTIPLIERS = 2 with four threads (``VERILOG_TOP_PARAMS`` set on
the command line). Figures are from the flow's own reports at SS with
placement parasitics, scan flops and clock gates in, 5% OCV and 28 ps setup
uncertainty.

==============================  ==================  ==================
Figure                          P2, 3 multipliers   P3, 2 multipliers
==============================  ==================  ==================
Synthesized cells               75,118              58,972
Synthesized logic area          10,818.3 um2        8,627.6 um2
Placed cells (no taps)          78,838              62,392
Die                             135.54 x 271.08     127.71 x 255.42
Utilization at the floorplan    53.0%               53.0%
Placed WNS at SS                -35.7 ps            -7.6 ps
Placed TNS at SS                -118.8 ps           -38.4 ps
Stall to every endpoint         +193.3 ps           +260.3 ps
Stall to clock gate enables     +305.3 ps           +360.5 ps
Challenge to its consumers      +733.5 ps           +684.8 ps
Floorplan and scan check        passed              passed
==============================  ==================  ==================

The stall and challenge figures come from ``scripts/stall_chal_slack.tcl``,
which finds the eight stall copies, the clock gates and the challenge
capture register by query. Both runs are within the target of about -47 ps
at placement. The remaining misses in P2 all start at ``east_leaf_credit``,
which arrives 420 ps into the cycle at the east edge and must reach the
stall copies at the west edge and the east valid registers (grouped by start
and end with OpenSTA on the placed database)::

     1  -35.7  east_leaf_credit -> u_leaf_packer/east_leaf_valid
     2  -30.4  east_leaf_credit -> u_ingress/stall_copy[N].stall_q
     1  -22.6  east_leaf_credit -> u_writeback/east_wb_valid

Registering the east credit inputs at the east edge, which the
specification allows (a credit may be used one cycle later), is the fix
that these paths call for. Before the RTL change the same flow gave -270 ps and 1,596
failing endpoints (P1).

.. image:: p2_placement.png
   :width: 200

.. image:: p3_placement_two_multipliers.png
   :width: 200

The pictures colour cells by unit as in P1. At three multipliers the
multipliers stack west to east as planned. At two the ingress (blue) sits
in the middle of the datapath rather than along the west edge, and M0 (red)
is on the east side. Timing is met there too, so this was left for the
placement guidance work that follows the clock tree.

Multiplier count
----------------

The requirement asks for the count, within 2 to 3, that comes nearest
50,000 placed cells. Two multipliers give 62,392 placed cells and three give
78,838, so two comes nearer.

Not checked in these runs: hold, the clock tree, routing, DRC and IR drop.
