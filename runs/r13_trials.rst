Trials T1 to T4: hold and balancing buffers, and the ring node's place
=======================================================================

Release 1.0 spends a sixth of its placed cells on hold buffers: 14,270 in
R12's final database, 8,784 of them the flow's own on scan inputs
(``r12_cell_origin.rst``). The chains were stitched by location before the
clock tree existed, so consecutive flops often hung on different leaves,
and the tree stage padded 5,464 scan inputs at a 15 ps margin. Balancing
aimed every branch at the latest register branch, which set 670 of 679
branches early, and cost 1,235 buffers.

The trials ran the clock tree stage from R12's ``3_stitch.odb`` at four
threads, each change on top of the one before, and then the route stage up
to its saved global route (``5_1_grt.odb``) for T2 and T3. No trial was
routed in detail. The baseline is R12's own stage at eight threads.

Scan chains ordered by the tree (T1)
------------------------------------

``flow/scan_order.tcl`` keeps each chain's flops, its first and its last
flop, and takes the inner flops leaf by leaf: leaves in a round trip by
their centres, flops of a leaf by nearest neighbour, a synchronizer's two
stages together. On R12's stitch::

    Scan hops across clock nets: 5799 of 10492 before, 971 after
    Flop to flop scan wiring: 19058 um before, 25408 um after, by Manhattan distance

Hold slack at the scan inputs after setup repair, before any padding, at
the tree stage (ps), with R12's order in a rerun of its stage at four
threads:

.. list-table::
   :header-rows: 1

   * - Hop
     - Order
     - Hops
     - Worst
     - Median
     - Under 15 ps
   * - same clock net
     - R12
     - 4,693
     - +13.9
     - +17.3
     - 135
   * - across clock nets
     - R12
     - 5,799
     - -45.7
     - +2.5
     - 5,320
   * - same clock net
     - T1
     - 9,521
     - +13.2
     - +17.3
     - 297
   * - across clock nets
     - T1
     - 971
     - -44.3
     - +4.6
     - 810

A hop between flops on one leaf never missed hold, so only the hops that
still cross leaves need buffers. The shift simulation through every chain
of T3's tree-stage netlist passed (``SCAN SHIFT PASS: 9 chains``, 256 bits
a chain, 0 wrong, 0 unknown).

Balancing target (T2)
---------------------

The latest register branches after the tree were six leaves of the
ungated registers' tree at up to 419.2 ps, 10 ps later than any gated
branch. The tree builder's latency balancing had put eight delay buffers
in series above that tree (``delaybuf_25_core_clk`` to
``delaybuf_32_core_clk``, about 16 ps each), and its northern leaves hang
on a long net from ``clkbuf_1_1_0_core_clk_regs``. The stage now takes
the delay buffer nearest the latest branch off such a chain while each
removal brings the latest arrival down, and balances to the latest branch
less the tolerance (10 ps)::

    Removed delay buffer delaybuf_32_core_clk above clkbuf_leaf_2_core_clk_regs/A: latest register branch 409.7, was 419.2
    Removed delay buffer delaybuf_24_core_clk above clkbuf_leaf_5_u_mul_pool/multiplier[0].operand_clk/A: latest register branch 405.3, was 409.7
    Balancing round 0: 679 branches, mean arrivals 243.6 to 405.3 for a target of 395.3, 513 early, 20.0 a buffer

The port registers' mean clock arrival after the tree and its repair fell
from 420.8 ps to 393.2 ps, and the balancing buffers from 1,235 to 759.

Hold margins (T3)
-----------------

R12's route stage shows how far hold moves from the global route estimate
to extraction. Its global route and repair were run again from R12's
``4_cts.odb`` at four threads (the same slack lines as R12's log), and each
endpoint's hold slack after the repair was set against R12's extracted
``5_route``. Among endpoints with under 25 ps of slack at global route:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Endpoints
     - Worst drift
     - 1st percentile
   * - scan input, same clock net
     - 4,110
     - -3.9 ps
     - -1.9 ps
   * - scan input, across clock nets
     - 3,596
     - -15.1 ps
     - -6.5 ps
   * - register data input
     - 2,247
     - -9.5 ps
     - -5.3 ps
   * - memory input
     - 421
     - -23.3 ps
     - -14.9 ps

Scan inputs are now padded at 4 ps between flops on one clock net and
15 ps across, at the tree stage and at global route. Functional hold takes
8 ps at the tree stage, the repair stage's margin, and 10 ps at global
route. The memory inputs' drift is beyond any margin there, and the repair
stage mends them on extracted wires, as it did in R12 (``wd_in[55]`` of
``u_weight``: +22.7 ps at global route, -0.5 ps extracted). T3 ran global
route with R12's 15 ps margins, as the route stage stood then.

Results
-------

Cells are standard cells without taps, end caps, fill and memories.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - T1
     - T2
     - T3
   * - Flow's scan hold buffers, tree stage
     - 8,512
     - 1,524
     - 1,439
     - 1,136
   * - Resizer's hold buffers, tree stage
     - 5,138
     - 5,049
     - 4,503
     - 3,179
   * - Balancing buffers
     - 1,235
     - 1,235
     - 759
     - 759
   * - Cells after the tree stage
     - 80,179
     - 73,096
     - 71,987
     - 70,360
   * - Cell area after the tree stage
     - 11,387.3 um2
     - 10,870.8 um2
     - 10,775.2 um2
     - 10,656.6 um2
   * - Setup at SS after the tree
     - -0.8 ps
     - -0.3 ps
     - -1.5 ps
     - -1.5 ps
   * - Hold at SS / FF after the tree
     - +19.9 / +11.5 ps
     - +19.1 / +12.0 ps
     - +19.1 / +12.5 ps
     - +10.8 / +5.8 ps
   * - Setup at SS at global route
     - -21.4 ps
     - not run
     - -18.8 ps
     - -18.8 ps
   * - Hold at FF at global route
     - -29.5 ps
     - not run
     - -10.3 ps
     - -10.8 ps
   * - Hold buffers added at global route (scan, resizer)
     - 272, 316
     - not run
     - 114, 319
     - 237, 1,328
   * - Setup at SS / hold at FF after that repair
     - +0.8 / +10.4 ps
     - not run
     - +0.5 / +11.6 ps
     - +1.1 / +9.3 ps
   * - Hold buffers in all through global route
     - 14,238
     - not run
     - 6,375
     - 5,880

T3's settings, with global route's functional margin lowered to 10 ps, went
into commit ``037351b`` and run R13.

The ring node fenced in the strip (T4)
--------------------------------------

The ring node's cells and the reset synchronizers were fenced in the strip
below the memory row, on the flow of ``4b8a5dc``, and run from R12's power
grid through global route at four threads. This OpenROAD's global placer
cannot take the region (the strip's target density went negative,
``GPL-0302``, and its overflow stuck at 1.1477), so the fence was made
after global placement and the members moved back into the strip. The
legalizer then kept every cell outside the group out of the strip, so each
legalization first added the cells lying in the strip to the group. Every
legalization was clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - T4
   * - Strip units' cells in the strip / channels / above the memories
     - 285 / 35 / 1,229
     - 1,514 / 3 / 4
   * - Setup at SS after the tree and its repair
     - -0.8 ps
     - +0.7 ps
   * - Setup at SS after the global route repair
     - +0.8 ps
     - -1.8 ps
   * - Nets across the memory row at global route
     - 141 (86 on the ring node, 29 on a south port)
     - 156 (101 on the ring node, none on a south port)
   * - Worst slew on ring node nets at global route (limit 320 ps)
     - 308.1 ps
     - 334.3 ps (``increment_data[83]``)

The ring inputs no longer cross the row, but the ring node's core-clock
write port (``increment_data``, ``increment_address``, ``increment_write``)
now does, 104 nets to ``u_twiddle`` above the memories, and carries the
worst slew. The fence was not taken into the flow. A fence over the
``ring_clk`` cells and the synchronizers only, with the write port left
free, was not tried. So the repair stage keeps its slew margin of 40%. On
R12's two routes, the nets that stay short grew in slew by at most 1.50
times from the route stage to the repair stage's route (``challenge[108]``,
146.3 ps to 219.4 ps), which a margin of 35% would cover, and the 44 nets
across the row by at most 1.36 times. R10's ring input grew by 1.62 times.

Two runs of the stage part at mirroring
---------------------------------------

Two runs of the tree stage from R12's stitch at four threads, side by
side, gave bit-exact databases up to the final ``optimize_mirroring``,
which then turned two hold buffers differently (``u_writeback/hold25183``
MX against R180) while both logs read ``Mirrored 29269 instances``. The
command sorts nets by length with no tie-break and visits cells in an
order set by object addresses, which the threaded steps before it leave
different in every run. Mirroring alone, run eight times in a fresh
session from the same database, gave one result every time, and the whole
stage on one thread repeated too, at 1.8 times the run time. The stage
now mirrors in a one-thread session of its own and copies the orientations
back, which two runs showed bit-exact, for a few seconds. R10 and R12
differed in the same way (five orientations in ``4_cts.odb``). Whether the
route, repair and hold stages repeat by themselves was not tried.

Not checked
-----------

- No trial was routed in detail or signed off; R13 is the first run of
  these changes to GDS.
- The trials ran at four threads and the release at eight.
- ``4_cts.odb`` timed in a new session reads hold at FF of -30.4 ps, where
  the stage itself printed +11.5 ps for the same database, and the clock
  arrivals differ by some 140 ps. The route stage, which reads the
  database anew, saw -29.5 ps at FF at global route. The cause was not
  found.
