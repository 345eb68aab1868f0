Run R7: a clean-checkout release attempt that failed sign-off
=============================================================

R7 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--release --record"`` in a
fresh clone of commit ``37d5620`` with an empty ``build/``, with nothing
else beside its detailed routing. It is the first run of the changes that
R6 called for:

- the on-chip beat select in 16 copies of 32 beat bits (``e77d2e8``),
- the clock tree's late branches trimmed after balancing, and the port
  registers' clock spread printed by the flow (``209fc40``),
- the route stage's repair on layer values fitted to extraction
  (``flow/rc.tcl``, ``runs/correlation.rst``), and its own extraction
  after saving,
- the repair stage with the typical corner loaded, a 40 ps setup margin
  taken from the estimate's residual, and the route stage's SPEF,
- hand-off views without ``set_load``, and the views check in
  ``check-backend``.

Stages
------

The stages ran one after the other with 8 threads. Synthesis took 2
minutes, the floorplan to the power grid 2, global placement 9, placement,
stitching and the clock tree 8, routing 67 (50 of them in detailed
routing), the repair stage 58 (49 in detailed routing, peak 31.9 GB), fill
and the final views 3, and the GDS 4.

The clock tree's trim took 77 late branches off their last balance buffer,
and the port registers sat within -11.5 and +15.4 ps of their mean after
the tree's repair::

    Balancing round 3: 683 branches, mean arrivals 400.1 to 452.8 for a target of 410.1, 0 early, 25.5 a buffer
    Balancing trimmed 77 late branches: mean arrivals 397.1 to 428.4 for a target of 410.1
    After the tree and its repair: 3914 port registers of core_clk, mean arrival 404.0, earliest 392.5
      (u_leaf_packer/lanes[2].element_q[23]$_DFF_P_/CLK), latest 419.4 (u_writeback/east_wb_data[7]$_DFF_P_/CLK),
      0 beyond 46.9 of the mean

The route stage's repair on the fitted estimate and the extraction of its
routes agreed within 4.4 ps, where R4's missed by 74.4 ps
(``runs/correlation.rst``)::

    After repair at global routing
      slow: setup WNS 3.6 TNS 0.0, hold WNS 17.5 TNS 0.0
      fast: setup WNS 167.3 TNS 0.0, hold WNS 11.8 TNS 0.0
    After detailed routing, extracted
      slow: setup WNS -0.8 TNS -0.8, hold WNS 16.9 TNS 0.0
      fast: setup WNS 160.1 TNS 0.0, hold WNS -1.3 TNS -1.3

The repair stage, with the typical corner loaded, then routed every net
again::

    Before the repair, extracted
      typical: setup WNS 107.9 TNS 0.0, hold WNS 10.7 TNS 0.0
    Before the repair, extracted: 3914 port registers of core_clk, mean arrival 390.5, earliest 376.7, latest 406.8, 0 beyond 46.9 of the mean
    [INFO RSZ-0038] Inserted 194 buffers in 121 nets.
    [INFO RSZ-0051] Resized 14 instances: 14 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 10 hold buffers.
    After the repair, before routing
      slow: setup WNS 17.7 TNS 0.0, hold WNS 16.9 TNS 0.0
      fast: setup WNS 164.4 TNS 0.0, hold WNS 8.1 TNS 0.0
      typical: setup WNS 111.1 TNS 0.0, hold WNS 14.1 TNS 0.0
    Detailed routing violations after the repair: 0
    After the repair and routing, extracted
      slow: setup WNS 10.6 TNS 0.0, hold WNS 16.8 TNS 0.0
      fast: setup WNS 155.2 TNS 0.0, hold WNS -3.3 TNS -3.3
      typical: setup WNS 102.7 TNS 0.0, hold WNS 13.7 TNS 0.0
    After the repair and routing, extracted: 3914 port registers of core_clk, mean arrival 391.2, earliest 377.5, latest 408.2, 0 beyond 46.9 of the mean

=============================================  ==============  ==============
Between the repair and the final extraction    R6              R7
=============================================  ==============  ==============
Setup at SS after the repair                   +29.7 ps        +17.7 ps
Setup at SS, routed again and extracted        -14.4 ps        +10.6 ps
Hold at FF after the repair                    +8.0 ps         +8.1 ps
Hold at FF, routed again and extracted         +4.5 ps         -3.3 ps
Port skew at SS, sign-off                      47.5 ps         26.0 ps
=============================================  ==============  ==============

Setup moved by 7.1 ps and kept its margin. Hold at FF moved by 11.4 ps on
one memory data input, from ``u_writeback/odd_data_q[144]`` through one
inverter to ``u_weight/u_mem/wd_in[16]``, whose memory needs 50 ps of hold
and is clocked through seven balance buffers::

    u_writeback/odd_data_q[144]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      47.2  237.4
    u_writeback/_1191_/Y (INVx1_ASAP7_75t_R)                         40.7  278.1
    u_weight/u_mem/wd_in[16] (fakeram_256x128)                        9.3  287.4
    library hold time                                                50.0  290.7
    slack (VIOLATED)                                                       -3.3

The repair's hold margin of 8 ps was smaller than that move.

Project checks and sign-off
---------------------------

``make views`` and ``make check-backend`` passed, the new views check
included::

    SLVT SHARE PASS: 20.1% of 81848 cells, within 25%
    UTILIZATION PASS: start 53.01% for the planned 53%, final 61.39%
    CHECK VIEWS PASS: abstract, models at SS and FF, netlist and parasitics
    Every back-end check passed

The sign-off itself did not run. It stopped at once, because it does not
take ``--release`` and ``--record`` together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
    release run ended Sat Dec 26 17:24:31 UTC 2026, status 2, wall 171 min

So ``signoff run signoff/sfe.toml --record`` was run on R7's build in the
same clone (24 minutes)::

    FAIL  electrical   11 of 13 items passed, 509 s
        fail slew/func/SS: 2 pins over; worst u_ingress/_18848_/B1 0.327 ns (at most 0.32), u_ring_node/_2177_/B 0.3265 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 517 s
        fail hold/func/FF: -0.003301 ns (at least 0), u_writeback/odd_data_q[144]$_DFF_P_/QN to u_weight/u_mem/wd_in[16]; 1 of 21747 endpoints miss, by 0.003301 ns in all
    FAIL  goals        6 of 7 items passed, 0 s
        fail die_area_um2/max: 33174 (at most 32758)
    SIGNOFF FAIL sfe (not signed off): 24 passed; failed: slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

R6's two misses are gone: setup at SS is +11.5 ps and port skew 26.0 ps.
Three new ones came in.

- Hold at FF, -3.3 ps, is the memory input above.
- Slew at SS, two pins 6.5 and 7 ps over 320 ps, were left by routing every
  net again after the repair, which had repaired slew with a 15% margin.
- The die is 128.79 um x 257.58 um (33,173.7 um2), over the outline fixed at
  the RTL freeze (127.98 um x 255.96 um). The floorplan sizes the outline
  from the synthesized area at 53% utilization, and the 16 select copies
  synthesize to 63,379 cells and 8,938.3 um2, against 60,680 cells and
  8,721.0 um2 with 8 copies (``2_1_floorplan.log`` of R7 and R4). That the
  copies would add 217 um2 of logic was not checked before the run. At the
  frozen outline these cells would start at 53.7%, outside the floorplan
  check's 53 +/- 0.5%, so the RTL change and the frozen outline cannot both
  stand.

IR drop on VDD rose from 1.04% (R6) to 2.40% (16.8 mV), at a source near
the north edge (``input4`` at 2.673, 256.77), within the 3% limit. The
cause was not looked into; the larger die moves the straps against the
supply sources.

Run R8: the hold stage
----------------------

R8 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone
of ``209470b``, which adds the hold stage (``flow/hold_vt.tcl``) between
the repair stage and fill. Its ``build/sfe`` held R7's stage databases and
stamps through the repair stage; their inputs are unchanged from
``37d5620``, so by their stamps only the hold stage and the stages after it
ran (48 minutes). The stage swapped one flop to its RVT twin, which shares
its layout, so no wire changed::

    Threshold voltage round 0: 1 hold paths under 3 ps
      u_writeback/odd_data_q\[144\]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    After the threshold voltage swaps
      fast: setup WNS 155.2 TNS 0.0, hold WNS 6.1 TNS 0.0

Sign-off then passed slack at every corner in both modes (hold at FF
+6.1 ps) and failed the two slew pins and the die area as R7 did::

    FAIL  electrical   11 of 13 items passed, 393 s
    PASS  slack        36 of 36 items passed, 396 s
    PASS  clocks       16 of 16 items passed, 1404 s
    FAIL  goals        6 of 7 items passed, 0 s
    SIGNOFF FAIL sfe (not signed off): 25 passed; failed: electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The hold stage now also swaps the driver of each pin over its slew limit
to its lower threshold voltage twin (``f56948d``). On R7's repaired
database that took ``u_ingress/_18847_`` (OA21x2) and ``u_ring_node/_2176_``
(AO21x1) from RVT to LVT and left no slew miss in the flow's report.

Run R9: the hold stage with slew swaps
--------------------------------------

R9 is R8 again at ``f56948d``, with the hold stage that also swaps slew
drivers, on R7's stages through the repair stage (42 minutes)::

    Slew round 0: 2 pins over their limit
    Slew round 1: 0 pins over their limit
    Threshold voltage round 0: 1 hold paths under 3 ps
    Cells swapped to another threshold voltage: 3

Every project check passed, and sign-off failed the die area alone::

    PASS  electrical   13 of 13 items passed, 292 s
    PASS  slack        36 of 36 items passed, 294 s
    FAIL  goals        6 of 7 items passed, 0 s
        fail die_area_um2/max: 33174 (at most 32758)
    SIGNOFF FAIL sfe (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup slack is +11.5 / +101.8 / +156.3 ps at SS / TT / FF and hold
+16.9 / +13.7 / +6.1 ps; port skew 26.0 ps, clock skew 55.0 ps, clock
latency 364.4 ps at SS; IR drop 2.40%; power on the workload 42.6 mW at TT,
with 20.3 mW of it the memories' assumed 3 mW each and their Liberty
figures (estimates). ``runs/signoff.csv`` holds R9's figures, and the die
area stands open in ``signoff/pending``.

The release sign-off, ``signoff run signoff/sfe.toml --release`` on R9's
build in R9's clone with R9's ``runs/signoff.csv`` (22 minutes), passed
the record and failed the die area, which ``--release`` cannot leave open::

    SIGNOFF FAIL sfe (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Stall enable and challenge broadcast
------------------------------------

``scripts/stall_chal_slack.tcl`` on R9's routed database with its extracted
parasitics, at SS, as ``make check-stall-chal`` ran it::

    Stall to every endpoint                          51.1 ps over  1175 endpoints, worst u_ingress/stall_copy[7].stall_q$_DFF_P_/QN -> u_mul_pool/multiplier[1].u_gate_operand/u_icg/ENA
    Startpoint: u_ingress/stall_copy[7].stall_q$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_mul_pool/multiplier[1].u_gate_operand/u_icg
              (rising clock gating-check end-point clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Corner: slow

      Delay    Time   Description
    ---------------------------------------------------------
       0.00    0.00   clock core_clk (rise edge)
     384.88  384.88   clock network delay (propagated)
       0.00  384.88 ^ u_ingress/stall_copy[7].stall_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      66.69  451.56 v u_ingress/stall_copy[7].stall_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      19.13  470.70 ^ u_ingress/_12515_/Y (INVx1_ASAP7_75t_R)
      62.31  533.00 ^ u_ingress/_22558_/Y (BUFx3_ASAP7_75t_R)
      47.62  580.62 ^ u_round_ctrl/_1939_/Y (BUFx2_ASAP7_75t_SL)
      44.96  625.59 ^ u_round_ctrl/_2341_/Y (BUFx2_ASAP7_75t_SL)
      46.28  671.87 ^ u_round_ctrl/_2386_/Y (BUFx2_ASAP7_75t_SL)
      51.65  723.52 ^ u_round_ctrl/_2835_/Y (AND3x1_ASAP7_75t_R)
      48.51  772.02 ^ u_round_ctrl/_2836_/Y (AO21x2_ASAP7_75t_R)
      37.02  809.04 ^ _21_/Y (AND2x2_ASAP7_75t_SL)
      41.16  850.20 ^ u_mul_pool/_2343_/Y (BUFx3_ASAP7_75t_SL)
      77.12  927.32 ^ u_mul_pool/_2344_/Y (BUFx3_ASAP7_75t_SL)
      55.78  983.10 ^ u_mul_pool/_3656_/Y (AO21x1_ASAP7_75t_SL)
       3.76  986.87 ^ u_mul_pool/multiplier[1].u_gate_operand/u_icg/ENA (ICGx1_ASAP7_75t_R)
             986.87   data arrival time

     937.50  937.50   clock core_clk (rise edge)
     203.45 1140.95   clock network delay (propagated)
     -28.00 1112.95   clock uncertainty
       0.00 1112.95   clock reconvergence pessimism
            1112.95 ^ u_mul_pool/multiplier[1].u_gate_operand/u_icg/CLK (ICGx1_ASAP7_75t_R)
     -75.02 1037.93   library setup time
            1037.93   data required time
    ---------------------------------------------------------
            1037.93   data required time
            -986.87   data arrival time
    ---------------------------------------------------------
              51.06   slack (MET)

    Challenge capture to its consumers              586.7 ps over   512 endpoints, worst u_round_ctrl/challenge[114]$_DFFE_PP_/QN -> u_twiddle/challenge_q[114]$_DFF_P_/D
    Startpoint: u_round_ctrl/challenge[114]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_twiddle/challenge_q[114]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Corner: slow

      Delay    Time   Description
    ---------------------------------------------------------
       0.00    0.00   clock core_clk (rise edge)
     396.61  396.61   clock network delay (propagated)
       0.00  396.61 ^ u_round_ctrl/challenge[114]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      68.08  464.69 v u_round_ctrl/challenge[114]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     115.26  579.95 ^ u_round_ctrl/_1826_/Y (INVx1_ASAP7_75t_R)
      18.17  598.12 ^ u_twiddle/challenge_q[114]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
             598.12   data arrival time

     937.50  937.50   clock core_clk (rise edge)
     327.45 1264.95   clock network delay (propagated)
     -28.00 1236.95   clock uncertainty
       0.00 1236.95   clock reconvergence pessimism
            1236.95 ^ u_twiddle/challenge_q[114]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -52.16 1184.79   library setup time
            1184.79   data required time
    ---------------------------------------------------------
            1184.79   data required time
            -598.12   data arrival time
    ---------------------------------------------------------
             586.67   slack (MET)


    STALL_CHAL PASS: the stall and the challenge meet setup at the slow corner

R7 and R6
---------

====================================  ============================  ============================
Figure                                R6                            R7
====================================  ============================  ============================
Setup, func, SS / TT / FF             -14.4 / +144.2 / +206.5 ps    +11.5 / +101.8 / +156.3 ps
Setup, shift, SS                      +337.3 ps                     +364.0 ps
Hold, SS / TT / FF                    +13.9 / +10.4 / +4.5 ps       +16.9 / +13.7 / -3.3 ps
Clock latency at SS                   378.5 ps                      364.4 ps
Clock skew, port skew                 68.9 ps, 47.5 ps              55.0 ps, 26.0 ps
Clock slew                            53.4 ps                       42.8 ps
Slew misses at SS                     0                             2
IR drop, an estimate                  1.04% (7.3 mV)                2.40% (16.8 mV)
Power on the workload, an estimate    42.0 mW                       42.6 mW
DRC, router violations                0, 0                          0, 0
Synthesized cells                     60,680                        63,379
Placed cells                          80,945                        81,848
Cell area                             11,450.0 um2                  11,543.5 um2
Die                                   32,757.8 um2                  33,173.7 um2
Wire length, vias                     662,646 um, 751,858           668,551 um, 764,380
====================================  ============================  ============================

Not checked in R7: the incremental route (``runs/eco_incremental.rst``),
which the stage no longer tries.
