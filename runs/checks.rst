Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input, and failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_floorplan.tcl``
     - run P3's placed database with ``CORE_UTILIZATION=50``
     - ``FAIL: CORE_UTILIZATION is 50, not 53.0`` and ``1 floorplan checks failed``, exit 2
   * - ``scripts/check_floorplan.tcl``, frozen outline
     - run R9's global placement, on its 128.79 um x 257.58 um die
     - ``FAIL: outline 128.790 by 257.580 um is not the one fixed at the RTL
       freeze, 127.98 by 255.96 um`` and ``1 floorplan checks failed``
   * - ``scripts/integration_figures.py`` and ``.tcl``
     - a copy of R10's outputs with ``core_clk``'s maximum clock tree path
       taken out of the SS model, the VSS drop taken out of the sign-off
       report and a views check log older than the model; a build without
       ``6_final.spef``
     - three ``MISSING`` lines and exit 1; the Tcl step stopped and ``make``
       exited 2
   * - ``scripts/bench_size.sh``
     - ``scripts/bench_size.sh 4``, a pool size the RTL does not build
     - ``bench_size: 0 passed, 12 failed``
   * - ``make test-mul``
     - one expected bit flipped in a copy of the vectors
     - ``655 passed, 1 failed`` and ``TEST FAIL``, exit 1
   * - ``make test-model``
     - a multiply with one bit flipped and a Karatsuba step without its
       X term, fed to the suite's own checking helpers
     - the suite asserts that both fail (tests in ``model/test_model.py``)
   * - bench, frozen-cycle credit check
     - the RTL with the leaf term dropped from the credit hold-back
     - ``BENCH FAIL ... west credit pulsed in a cycle frozen for lack of a
       leaf credit: round 1 leaf 7 due since cycle 18205, no leaf credit held``
   * - ``scripts/scan_shift_sim.tcl``
     - run R2's final netlist with the scan inputs of two flops of chain 0
       swapped (``-break``, then ``-netlist``)
     - ``SCAN SHIFT FAIL: 1 of 9 chains``, exit 1
   * - ``scripts/stall_chal_slack.tcl``
     - run R2's final database and parasitics with a copy of the functional
       constraints at a 500 ps period
     - ``STALL_CHAL FAIL: Stall to every endpoint misses setup by 367.2 ps``
       and ``2 of the stall and challenge broadcasts miss setup at the slow
       corner``
   * - ``scripts/slvt_share.tcl``
     - run R2's final database with every third cell swapped to its SLVT
       twin
     - ``SLVT SHARE FAIL: 45.0% of 79975 cells, over 25%``, exit 2
   * - ``scripts/utilization.tcl``
     - run R2's final database with ``CORE_UTILIZATION=50``
     - ``UTILIZATION FAIL: the core gives a start of 52.93%, not 50%``, exit 2
   * - ``scripts/clock_skew.tcl``
     - run R2's final database with eight buffers added ahead of the leaf
       buffer ``clkbuf_leaf_8_core_clk``
     - ``CLOCK SKEW FAIL at the slow corner: over 80 ps``, exit 2

   * - ``scripts/fourstate_sim.tcl``
     - run R2's final netlist with the data input of the register behind
       ``north_chal_ready`` left open
     - ``58000: north_chal_ready is x`` and ``FOURSTATE FAIL: 1 control
       outputs unknown after reset``, exit 1

   * - ``scripts/fourstate_sim.sv``, power-up order
     - the synthesized netlist of the mended ring node, with ``core_rst_n``
       released after 4 core cycles while ``ring_rst_n`` is still low
       (``+order=early_core``, which the specification does not allow)
     - ``west_credit unknown in 205 of 205 samples`` (and four more) and
       ``FOURSTATE FAIL: 5 control outputs unknown after reset (order
       early_core)``

   * - bench, ``+test=ring_reset_status`` (both orders)
     - the ring node as it was before its status mend (``b74020a``), which
       shows a snapshot from before a ring reset
     - ``BENCH FAIL at 1259.000 ns: STATUS 00000012 in ring cycle 3 after
       the ring reset shows a snapshot, but one taken after the reset cannot
       be shown before ring cycle 4`` (seed 1, ``+order=ring_first``), and
       with ``+order=core_first`` through ``make test-power-up``'s script:
       ``STATUS 00000012: command open reads 1 with no command``; 48 of 48
       seeds failed

   * - ``scripts/bench_size.sh`` with its own runs
     - the same old ring node, ``scripts/bench_size.sh 2
       "+test=ring_reset_status +order=core_first" "+test=power_up
       +order=core_first"``
     - ``bench_size: 1 passed, 1 failed``, exit 1

   * - ``flow/views.tcl``, its guard on the constraints it strips
     - run R2's final database with a copy of the functional constraints
       without their ``set_driving_cell`` lines (``SDC_FILE``)
     - ``Error: views.tcl, 38 No set_driving_cell found in ...``, exit 2

   * - bench, frozen-cycle credit check, with the due rule of the
       interface's section Due results
     - a copy of the RTL with the leaf term dropped from the credit
       hold-back, and a second copy with the write-back term dropped, each
       built at MULTIPLIERS = 2 and 3
     - the leaf copy fails ``+test=stall_phase`` with ``BENCH FAIL ... west
       credit pulsed in a cycle frozen for lack of a leaf credit: round 1
       leaf 8 due since cycle 18726, no leaf credit held`` at 2 (leaf 7,
       cycle 18205, at 3). The write-back copy fails ``+test=workload
       +seed=1`` and ``+test=onchip +m=9`` with ``... for lack of a
       write-back credit: round 1 write-back beat 605 due since cycle 7205``
       at 2 (beat 187, cycle 6430, at 3)

   * - ``scripts/cut_spacing.py`` (``make check-cut-spacing``)
     - ``sfe``'s grid stage from the flow before ``flow/pdn_cuts.tcl``
       (built at ``5adc17b``), streamed to GDS with the flow's own merge
     - ``V8: 25866 cuts, 16 pairs under 57 nm``, the first ``V8 gap 6.0 nm:
       (61.783, 76.363, 61.823, 76.403) and (61.829, 76.390, 61.869,
       76.430) um``, and ``CUT SPACING FAIL (sfe): 16 crowded pairs or odd
       cuts among 2432687 cuts``, exit 1. ``make test-cut-spacing`` holds
       it to fail on twelve drawn layouts (crowded pairs facing and corner to
       corner, across its grid squares and inside a placed cell, an overlap,
       a non-rectangular cut, corner pairs without end-caps or with them on
       the far side only, and diagonal neighbours with both end-caps) and to
       pass an end-capped corner pair beside facing ones, which an earlier
       version of the end-cap reading failed and to end in an error, never a pass, on
       a layout without cuts and on a missing file

   * - ``scripts/metal_gaps.py`` (``make check-metal-gaps``)
     - the flow's example design ``gcd`` on this platform, built here by
       the flow as installed (``6_final.gds``, streamed by the flow's own
       merge)
     - ``M3: 864 polygons, 8 gaps under their rule: M3.S.2 8 (least 21.0 nm
       against 25)``, the first ``M3.S.2 gap 21.0 nm against 25 nm: between
       (0.774, 2.227) and (0.795, 3.065) um``, and on M2 to M6 (the layers
       it draws) ``METAL GAPS FAIL (gcd): 8 gaps under their rule``, exit 1;
       on all of M2 to M9 ``METAL GAPS ERROR: no shapes on M7, M8, M9``,
       exit 2. ``make test-metal-gaps`` holds it to fail on each measured
       rule broken by 1 nm on drawn layouts, a notch and a placed cell, and
       to end in an error, never a pass, on a layer without shapes, an
       unknown layer and a missing file

Not yet seen to fail: ``scripts/clock_slew.tcl``, which judges nothing while
the constraints set no clock-path transition limit, and the repair stage's
guard against nets left without guides (``flow/eco.tcl``), which has only
run on good databases.

``scripts/check_views.tcl`` was run in a build folder of its own that links
run R6's final database, parasitics and views, with each bad input in a copy
of the views folder (``CHECK_VIEWS``).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_views.tcl``, abstract step
     - run R6's abstract with pin ``east_leaf_data[1]`` moved 0.48 um north
       along the east edge
     - ``VIEWS MISS: east_leaf_data[1] is at M6 127910 100960 127980 100992
       in the LEF, {M6 127910 100480 127980 100512} in the database``, three
       misses of the east pin order, and ``CHECK VIEWS FAIL (abstract): 4
       misses``, exit 2
   * - ``scripts/check_views.tcl``, SS model step
     - an SS model written from run R6's database, with the rising setup arc
       of ``west_data[511]`` raised by 20 ps
     - ``VIEWS MISS: west_data[511] setup rise_constraint: model 4.23 ps,
       flat -15.77 ps, +20.00 ps over 5.0 ps`` and ``CHECK VIEWS FAIL (slow):
       1 misses``, exit 2

On run R6's own views the check fails both models and passes the abstract
and the netlist. Every clock to output arc of 2,542 in each model is slower
than flat timing, by up to 14.92 ps at SS (``ring_out_data[28]``) and
6.66 ps at FF (``west_credit``), against the 5 ps tolerance. The models were
written with the constraints' 4 fF output load in place, and the writer
counts that load again under every point of the table. Models written from
the same database and constraints without ``set_load`` pass, with at most
2.01 ps at SS and 1.05 ps at FF. Input setup and hold arcs agree to 0.01 ps
in both cases. This miss stays open until the views are written again.
