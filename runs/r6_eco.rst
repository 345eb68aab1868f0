Run R6: the repair of the routed wires with a 30 ps setup margin
================================================================

R6 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clone at
commit ``b796119``, whose ``build/sfe`` held R4's stages through detailed
routing (copied, and dated after their sources; none of their inputs differ
from ``ce15122``). It ran the repair stage with the setup margin raised
from 10 to 30 ps, then fill, GDS, hand-off views, the back-end checks and
the sign-off, which wrote ``runs/signoff.csv``. The pending list was
emptied at ``b796119``, in the expectation that the margin would close the
last setup miss.

R6's first start, at ``92e9276``, was killed by the kernel for lack of
memory in its detailed routing (31 GB) while R5's sign-off ran beside it;
it was started again, with nothing beside it, from the routed database.

The repair stage
----------------

::

    Before the repair, extracted
      slow: setup WNS -72.9 TNS -260.0, hold WNS 9.9 TNS 0.0
      fast: setup WNS 202.0 TNS 0.0, hold WNS -5.6 TNS -8.5
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 135 slew violations.
    [INFO RSZ-0038] Inserted 223 buffers in 128 nets.
    [INFO RSZ-0094] Found 64 endpoints with setup violations.
    [INFO RSZ-0051] Resized 39 instances: 39 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 25 hold buffers.
    After the repair, before routing
      slow: setup WNS 29.7 TNS 0.0, hold WNS 16.4 TNS 0.0
      fast: setup WNS 202.0 TNS 0.0, hold WNS 8.0 TNS 0.0
    Cells added: 248; cells resized or moved: 64
    [INFO DRT-0267] cpu time = 05:52:25, elapsed time = 00:49:09, memory = 28000.39 (MB), peak = 31314.96 (MB)
    Detailed routing violations after the repair: 0

    Final timing with extracted parasitics
      slow: setup WNS -14.4 TNS -14.4, hold WNS 14.5 TNS 0.0
      fast: setup WNS 205.8 TNS 0.0, hold WNS 4.5 TNS 0.0

The worst path after routing runs from
``u_round_ctrl/odd_select_copy[3].odd_select_q`` through the ingress's
select buffers (``_13408_``, a BUFx3 driving 27.5 fF, then a BUFx12 and a
BUFx10 that repair_design had put on long wires) to
``u_mul_pool/multiplier[0].operand_b_q[121]``: it moved 44 ps between the
repair and the extracted routes, where R5's worst path had moved 19.5 ps.

Diagnosis: the warning EST-0027 above. The stage read the extracted wires
without ever setting an estimate, so every net that the resizer buffered or
resized was timed by wire load models, without its wire. The margin could
not cover that. The stage now sets the global-route estimate before it
reads the extraction (commit ``70b4906``); run on R4's routed database to
the router's start, it gave no such warning and repaired setup to +26.9 ps
(59 endpoints under the margin, 234 cells added, 74 resized). That run was
stopped before detailed routing, so its result after routing is not known.

.. image:: r6_routed.png
   :width: 200

Project checks and sign-off
---------------------------

``make views`` wrote the abstract and the timing models at SS and FF.
``make check-backend`` ended with ``Every back-end check passed``: scan
shift through 9 chains, four-state, clock skew 69.7 ps at SS and 65.6 ps at
FF, SLVT 17.2% of 80,945 cells, utilization 53.02% to 61.88%, stall
+28.5 ps and challenge +564.5 ps.

::

    PASS  electrical   13 of 13 items passed, 343 s
    FAIL  slack        35 of 36 items passed, 346 s
        fail setup/func/SS: -0.014421 ns (at least 0), u_round_ctrl/odd_select_copy[3].odd_select_q$_SDFFE_PP1P_/QN to u_mul_pool/multiplier[0].operand_b_q[121]$_DFF_P_/D; 1 of 21865 endpoints miss, by 0.01442 ns in all
    FAIL  clocks       15 of 16 items passed, 978 s
        fail port_skew/func/SS/core_clk: 0.04753 ns (at most 0.046875), u_round_ctrl/challenge_load$_SDFF_PP0_/CLK at 0.426, mean 0.3785; 1 of 3928 port registers over
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sfe (not signed off): 25 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    real	90m36.648s

Both misses fail rather than stand open because the pending list was
empty. The port skew is new: R4 and R5, on the same clock tree, read
46.4 ps and 46.5 ps against the limit of 46.875 ps (5% of the period), and
R6 47.5 ps on one register. The repair stage routes the clock nets again
with every other net, and nothing in the flow measures port skew. Both
misses now stand in ``signoff/pending`` with these figures; a sign-off run
of those two checks alone on R6's database with that list (``--only
slack,clocks``) read both as ``OPEN``. The figures
that ``--record`` wrote to ``runs/signoff.csv`` are R6's.

==============================  ======================
Figure                          R6
==============================  ======================
Setup slack, func, TT / FF      +144.2 ps / +206.5 ps
Setup slack, shift, SS          +337.3 ps
Hold slack, SS / TT / FF        +13.9 / +10.4 / +4.5 ps
Clock latency at SS             378.5 ps
Clock skew, port skew           68.9 ps, 47.5 ps
Clock slew                      53.4 ps
IR drop                         1.04% (7.3 mV), an estimate
Power on the workload           42.0 mW, an estimate
DRC                             0 (68 of 338 windows)
Placed cells, cell area         80,945, 11,450.0 um2
Wire length, vias               662,646 um, 751,858
==============================  ======================

What follows
------------

A ``make signoff`` with the estimate in the repair stage (``70b4906``)
is the next run. The port skew needs a measure in the flow after the
repair stage, or a repair stage that leaves the clock nets' wires alone.

Cells added after synthesis
---------------------------

Sign-off's ``placed_cells`` figure, 80,945 for R6 (its placement check),
counts every standard cell of ``6_final.odb`` except fill, decap and tap
cells, and it leaves the memories out. R6's final database holds 472,669
instances: 80,937 logic and buffer cells, 8 tie cells, 6 memories, 4,738 tap
cells and 386,980 fillers. It has no decap cells, because the fill stage
places plain fillers only. Counted the same way, R6's ``1_synth.odb`` has
60,680 cells (60,671 and 9 ties).

Each cell of the final database was traced to its origin by instance name
and master, and to the stage that added it by the first stage database that
holds it (the databases through routing were built in R4 from the same
inputs). The table adds up to sign-off's figure. Areas are rounded, and
their total is sign-off's ``cell_area_um2``.

.. list-table::
   :header-rows: 1

   * - Origin
     - Stage that added the cells
     - Instance names
     - Cells
     - Area (um²)
   * - Synthesized cells
     - synthesis
     -
     - 60,678
     - 9,493.3
   * - Port buffers
     - global placement (``buffer_ports``)
     - ``input*``, ``output*``
     - 1,975
     - 144.2
   * - Scan input buffers
     - scan stitching
     - ``scan_input_buffer_*``
     - 9
     - 0.7
   * - Hold buffers on scan inputs, the flow's own
     - clock tree 8,610, routing 296
     - ``scan_hold_*``, ``route_scan_hold_*``
     - 8,906
     - 649.2
   * - Hold buffers of the resizer
     - clock tree 4,925, routing 206, repair of the routed wires 25
     - ``hold*``
     - 5,156
     - 375.9
   * - Design repair buffers (slew, capacitance, long wires)
     - placement 1,493, stitching 22, routing 8, repair of the routed
       wires 223
     - ``wire*``, ``load_slew*``
     - 1,746
     - 381.6
   * - Setup repair buffers
     - placement 1, clock tree 3
     - ``rebuffer*``
     - 4
     - 0.3
   * - Clock tree buffers, dummy loads and delay buffers
     - clock tree synthesis
     - ``clkbuf_*`` 849, ``clkload*`` 225, ``delaybuf_*`` 33
     - 1,107
     - 264.7
   * - Branch balancing buffers, the flow's own
     - clock tree
     - ``clock_balance_*``
     - 1,358
     - 138.6
   * - Memory clock drivers
     - clock tree
     - ``*_clock_driver*``
     - 6
     - 1.6
   * - Total
     -
     -
     - 80,945
     - 11,450.0

Two synthesized cells are gone: a tie cell that scan stitching freed and a
buffer that setup repair took out at the clock tree stage. So 60,680 - 2 +
20,267 = 80,945. Other changes add no cells. The scan swap replaced each of
the 10,501 flops by its scan twin (8,721.0 um² before and 9,486.5 um² after,
in the scan stage's log), and 421 synthesized cells end with another master
than synthesis gave them, scan swap aside. Between stage databases they
changed master 232 times at placement, 6 at stitching, 176 at the clock tree
stage, 25 at routing and 63 in the repair of the routed wires, some of them
more than once. All 41 clock gates come from synthesis, and none was added
or cloned.

Hold buffers make up 14,062 of the 20,267 added cells. Most of them are the
flow's own, ahead of scan inputs, which share their driver with functional
loads::

    Scan input hold round 0: 5481 scan inputs under the margin
    Scan input hold round 1: 2193 scan inputs under the margin
    Scan input hold round 2: 772 scan inputs under the margin
    Scan input hold round 3: 164 scan inputs under the margin
    [INFO RSZ-0032] Inserted 4925 hold buffers.

Of the resizer's hold buffers, 873 drive memory inputs and nothing else,
traced through any buffers that follow them. The balancing buffers
outnumber the tree's own buffers (1,358 against 849). Synthesis alone had
already passed the planned 50,000 cells.

The counts come from dumps of R6's stage databases, read in OpenROAD with
``read_db`` only, and from its stage logs. The scripts that made them are
not part of the repository, and no check holds the table to a later run.
