Run R5: the repair of the routed wires, routed again from the kept guides
=========================================================================

R5 is ``make signoff NUM_CORES=8`` in a fresh clone at commit ``444f17a``,
whose ``build/sfe`` held R4's stages through detailed routing (copied, and
dated after their sources so that make kept them; none of their inputs
differ between ``ce15122`` and ``444f17a``). It therefore ran the new
repair stage (``flow/eco.tcl``) on R4's routed database, then the fill,
the GDS, the hand-off views, the back-end checks and the sign-off, in
1 h 34 min.

The repair stage
----------------

The stage extracts the routed wires, repairs slew (15% margin), setup
(10 ps) and hold (8 ps) on them with every unchanged cell locked, then
destroys every signal wire and routes in detail again from the guides. Two
probes on run R2's routed database came first:

- Keeping the unchanged nets' wires and their guides (R3's attempt) made
  the router route every net again over the kept wires: 907,961
  violations at the start.
- Keeping their wires with their guides cleared, the router routed only
  the changed nets (236 guides), but its first pass took 13 minutes and
  28 GB like a full one and left 176 violations against the kept wires,
  which the next pass did not reduce (it does not reroute a net without
  guides). The probe was stopped there.

R5's stage log:

::

    Before the repair, extracted
      slow: setup WNS -72.9 TNS -260.0, hold WNS 9.9 TNS 0.0
      fast: setup WNS 202.0 TNS 0.0, hold WNS -5.6 TNS -8.5
    [INFO RSZ-0034] Found 135 slew violations.
    [INFO RSZ-0039] Resized 30 instances.
    [INFO RSZ-0038] Inserted 223 buffers in 128 nets.
    [INFO RSZ-0094] Found 12 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 25 hold buffers.
    After the repair, before routing
      slow: setup WNS 10.9 TNS 0.0, hold WNS 16.4 TNS 0.0
      fast: setup WNS 202.0 TNS 0.0, hold WNS 8.0 TNS 0.0
    Cells added: 248; cells resized or moved: 39
    Destroyed the wires of 81708 nets; 0 nets with two or more pins have no guides
    [INFO DRT-0267] cpu time = 05:38:25, elapsed time = 00:50:12, memory = 28260.87 (MB), peak = 30881.03 (MB)
    Detailed routing violations after the repair: 0

and the fill stage's report on the new wires:

::

    Final timing with extracted parasitics
      slow: setup WNS -8.6 TNS -16.4, hold WNS 13.0 TNS 0.0
      fast: setup WNS 205.2 TNS 0.0, hold WNS 5.8 TNS 0.0

Routing every net again moved the worst setup path by 19.5 ps: from
``u_round_ctrl/odd_select_copy[2].odd_select_q`` through the ingress's
wire buffers to ``u_mul_pool/multiplier[0].operand_b_q[60]``. Hold moved
2.2 ps, and no pin is over its slew limit.

.. image:: r5_routed.png
   :width: 200

Project checks and sign-off
---------------------------

``make views`` wrote the abstract and the timing models at SS and FF.
``make check-backend`` ended with ``Every back-end check passed``: scan
shift through 9 chains, four-state, clock skew 68.5 ps at SS and 66.8 ps at
FF, SLVT 17.2% of 80,945 cells, utilization 53.02% to 61.88%, stall
+13.0 ps and challenge +567.0 ps.

::

    FAIL  electrical   13 of 14 items passed, 460 s
        fail pending/*: nothing fails under the pending row sfe:electrical: remove the row
    OPEN  slack        35 of 36 items passed, 463 s
        fail setup/func/SS: -0.008563 ns (at least 0), u_round_ctrl/odd_select_copy[2].odd_select_q$_SDFFE_PP1P_/QN to u_mul_pool/multiplier[0].operand_b_q[60]$_DFF_P_/D; 2 of 21865 endpoints miss, by 0.01636 ns in all
    FAIL  record       19 of 20 items passed, 0 s
        fail setup_slack_ns: -0.008563, recorded as -0.041492 (within 0.0187)
    SIGNOFF FAIL sfe (not signed off): 25 passed; failed: electrical, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every slew, capacitance and hold miss of R4 is gone; ``electrical`` fails
only on its pending row, which no longer has a miss under it, and
``record`` on the changed setup figure. Among the figures: hold +11.1 ps at
SS, +12.0 ps at TT and +5.8 ps at FF; setup +137.4 ps at TT; 80,945 placed
cells, 11,449.1 um2; IR drop 1.05% and power 42.0 mW (estimates); DRC 0.

What followed
-------------

The setup margin of the repair went from 10 ps to 30 ps, to cover the
change that routing every net again brings (run R6).
