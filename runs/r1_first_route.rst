Run R1: first pass of the back end, on a superseded placement
=============================================================

The back-end stages (scan stitching, clock tree, routing, finish and the
GDS) ran once, from a placement of the RTL as it stood before the operand
registers, at three multipliers. That placement was already at -142 ps
setup slack, so R1 decided the back-end method rather than timing. Its
database no longer matches the committed RTL or flow scripts: the clock tree
stage and the net naming were changed after it.

=====================  ==========  ================  ==================
Stage                  Runtime     Setup WNS at SS   Hold at SS / FF
=====================  ==========  ================  ==================
stitch, 9 chains       1.5 min     -144.5 ps         -8.6 ps
clock tree and repair  43 min      -204.8 ps         +21.3 / +11.3 ps
route                  81 min      -195.3 ps         +15.8 / +9.2 ps
finish, extracted      5.5 min     -151.7 ps         -3.9 / -4.5 ps
=====================  ==========  ================  ==================

Global routing had no overflow. Detailed routing took 40 minutes and
31.9 GB with eight threads, and ended with no violations and no antenna
faults. The final database has 94,532 cells and 21,692 um2 of cell area
(61.5% utilization against 53.0% at the floorplan).

.. image:: r1_routed.png
   :width: 200

What R1 decided
---------------

- Hold repair stalled at -21.7 ps after 9,000 buffers, because each scan
  input shares its driver with setup-critical functional loads. The route
  stage now gives each scan input that misses hold a delay buffer of its
  own; 9,200 of the 19,899 repair buffers went there.
- Buffer nets named like their instances made ``6_final.v`` unreadable to
  Icarus. The stages now name them apart.
- The memories are taken off their clocks while the tree is built and hung
  back on the register tree afterwards.

The project's own checks on the final database, each also seen to fail on
a bad input: scan shift through all nine chains passed (two swapped scan
inputs gave ``SCAN SHIFT FAIL: 1 of 9 chains``); the four-state simulation
found no unknown control output after reset; clock skew was 61.4 ps at SS
and 45.4 ps at FF against 80 ps; the SLVT share was 24.2%. The clock slew
check judged nothing, because the SDC sets no clock-path transition limit.
Sign-off was not run on R1.
