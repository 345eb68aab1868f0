Repair stage: routing only the changed nets
===========================================

The repair stage (``flow/eco.tcl``) repairs slew, setup and hold on the
extracted routed wires and then destroys every signal wire and routes the
block again from its guides. That route takes about 50 minutes and 31 GB,
and it reroutes the clock nets, so the clock arrivals and the paths move
after the repair. This record covers the attempts to route only the nets
that the repair touched and to keep every other wire, the clock nets'
included. None came out clean, none was faster, and the stage keeps the
full route.

How the detailed router treats a routed database
-------------------------------------------------

The router routes every net that has guides. It treats a net with wires
and without guides as fixed: it routes around it and never rips it up. So
an incremental route has to clear the guides of the nets that it keeps,
destroy the wires of the nets that it routes, and keep their guides.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Database and change
     - Kept wires
     - Result
   * - 1
     - an earlier repair stage on R2's routed database
     - every unchanged net, guides kept
     - 907,961 violations when the route opened, since every net was
       routed again over its own wire
   * - 2
     - R2's routed database, 20 buffers inserted at scan inputs (40 nets)
     - every other net, guides cleared
     - 176 violations after the first iteration (13 minutes), against the
       kept wires, which the router did not mend; stopped during the
       second iteration at 175
   * - 3
     - R4's routed database, the stage's repair (234 cells added, 74
       resized or moved); 3,326 nets routed, 570 on the changed cells and
       2,756 whose M2 or M3 guides cross a changed cell
     - 78,832 nets, guides cleared; the stage extracted the wires itself
       before the repair
     - 816,665 violations at 30% of the first iteration; stopped
   * - 4
     - as 3 (235 cells added, 68 resized or moved; 3,411 nets routed),
       with the route stage's SPEF read instead of extracting
     - 78,748 nets, guides cleared
     - 14,803 violations after the first iteration (13 minutes), 1,540
       after the second (14 minutes); the third stopped after 3 minutes
       with DRT-1231 on a pin of a net that the repair had not touched
   * - R6's stage
     - R4's routed database, full route
     - none
     - 14,941 violations after the first iteration (17 minutes), 1,627
       after the second, 0 after 49 minutes

Attempt 3 differs from attempt 4 only in extracting the wires in the same
session. Extraction drops the router's patches from the database (the final
stage writes its database before extracting for the same reason), so every
kept wire lost its patches and read as a violation. The route stage now
extracts after saving its database and writes ``5_route.spef``, which the
repair stage reads.

Attempt 4 ran ``flow/eco.tcl`` of the time on R4's ``5_route.odb`` with
R4's extraction of the same routes, with 8 threads. The repair itself
gave::

    Before the repair, extracted
      slow: setup WNS -72.9 TNS -260.0, hold WNS 9.9 TNS 0.0
      fast: setup WNS 202.0 TNS 0.0, hold WNS -5.6 TNS -8.5
      typical: setup WNS 136.7 TNS 0.0, hold WNS 3.8 TNS 0.0
    [INFO RSZ-0038] Inserted 216 buffers in 127 nets.
    [INFO RSZ-0051] Resized 44 instances: 44 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 9 hold buffers.
    After the repair, before routing
      slow: setup WNS 30.0 TNS 0.0, hold WNS 16.4 TNS 0.0
      fast: setup WNS 202.0 TNS 0.0, hold WNS 8.0 TNS 0.0
      typical: setup WNS 148.5 TNS 0.0, hold WNS 16.8 TNS 0.0
    Nets to route again: 3411, 2862 of them for crossing a touched cell
    Kept the wires of 78748 nets

The router's pin access and its first iteration took as long as for the
whole block, since its workers cover the whole die whatever they route. The
next iteration left about as many violations as the full route's, and the
third stopped::

    [INFO DRT-0199]   Number of violations = 14803.
    [INFO DRT-0199]   Number of violations = 1540.
        Completing 50% with 1434 violations.
    [ERROR DRT-1231] Pin u_leaf_packer/lanes\[3\].element_q\[70\]$_DFF_P_/SI does not have access point
    Detailed routing pass 1 stopped: DRT-1231

The stage of that attempt was meant to destroy the wires of each net named
in the router's report or message, give them their guides back and route
again, for up to three passes, and else route every net. It did not find
the net in the message, whose pin name the router writes with escaped
brackets, so it went straight to routing every net. That route was stopped
there, since the release run needed the memory. After 35 minutes the
incremental route had reached the point that the full route reaches after
about 35 minutes, with violations against the kept wires still to mend.

Conclusion
----------

The stage keeps the full route from the kept guides, with new guides only
for the changed nets, which R5 and R6 took to 0 violations. It is repeatable
at a fixed thread count, which the stage stamps hold (``scripts/stamp.sh``).
The clock nets are routed again with the rest, so the flow prints the port
registers' clock spread after the repair stage's final extraction as well
as after the tree, and sign-off judges it.

Not checked: an incremental route that goes on after DRT-1231 by
destroying the named net's wire, and further passes over the nets named in
violations. Its first pass alone cost as much as the full route, so it
could not have saved time.
