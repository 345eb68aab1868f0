Run R15: release 1.1
====================

R15 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` in a fresh
clone of commit ``1dc4033`` beside the lock, with an empty ``build/``. Its
flow is that of R14 (``e98b526``), and sign-off compared its figures with
the record that R14 wrote. It started at 16:00 and ended at 18:45
(164 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 177 s
    PASS  slack        36 of 36 items passed, 180 s
    PASS  drc          3 of 3 items passed, 468 s
    PASS  ir           2 of 2 items passed, 588 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every stage printed exactly the lines of R13 (through the repair stage) and
of R14 (the hold stage), so the slack lines, the tree's balancing and the
hold rounds below are those of ``r13_release.rst``, and the final database
is R14's.

Stages
~~~~~~

Times are from the databases' dates: synthesis 2 minutes, the floorplan to
the power grid 3, global placement 10, placement and stitching 2, the clock
tree 7, global route 12, detailed routing and extraction 44 (the router's
peak 28.0 GB), the repair stage 49 (41 in detailed routing, peak 29.9 GB),
the hold stage 4, fill and the GDS 4, and the views and back-end checks
15, then sign-off 13.

The flow's own slack lines, at the tree, at global route, after detailed
routing, after the repair and after the hold stage::

    After the tree and its repair
      slow: setup WNS -1.5 TNS -1.9, hold WNS 10.8 TNS 0.0
      fast: setup WNS 199.2 TNS 0.0, hold WNS 5.8 TNS 0.0
    After repair at global routing
      slow: setup WNS 0.9 TNS 0.0, hold WNS 13.2 TNS 0.0
      fast: setup WNS 208.9 TNS 0.0, hold WNS 5.1 TNS 0.0
    After detailed routing, extracted
      slow: setup WNS -74.6 TNS -619.0, hold WNS 2.4 TNS 0.0
      fast: setup WNS 206.6 TNS 0.0, hold WNS -5.4 TNS -17.1
    After the repair and routing, extracted
      slow: setup WNS 7.9 TNS 0.0, hold WNS -3.7 TNS -7.4
      fast: setup WNS 216.0 TNS 0.0, hold WNS 1.2 TNS 0.0
      typical: setup WNS 153.5 TNS 0.0, hold WNS 3.0 TNS 0.0
    After the threshold voltage swaps
      slow: setup WNS 7.9 TNS 0.0, hold WNS 6.2 TNS 0.0
      fast: setup WNS 216.0 TNS 0.0, hold WNS 6.1 TNS 0.0
      typical: setup WNS 153.5 TNS 0.0, hold WNS 9.4 TNS 0.0

The route stage's extracted -74.6 ps is the early branch of multiplier 0's
operand registers described in ``r13_release.rst``, and the repair stage
mended it as in R13. Global route had no overflow, and detailed routing
and the repair's routing ended with no violation.

Repeat of R13 and R14
~~~~~~~~~~~~~~~~~~~~~

The stage databases were compared with R13's and R14's, which were built
at the same thread count from the same flow files:

.. list-table::
   :header-rows: 1

   * - Database
     - Against
     - Same digest
     - Same DEF
   * - ``1_synth.odb`` to ``4_cts.odb`` (every stage)
     - R13
     - yes
     - not written
   * - ``5_1_grt.odb``
     - R13
     - no
     - yes, and the same route guides on every net
   * - ``5_route.odb``, ``5_eco.odb``
     - R13
     - no
     - yes
   * - ``5_hold.odb``, ``6_final.odb``
     - R14
     - no
     - yes

The DEF files were written by ``write_def`` in a one-thread session from
each database, and they hold the netlist, the placement and every routed
wire. So R15 repeated R13 and R14 exactly in what the layout holds, from
an empty build at eight threads. The route stage onward stores other data
in the database whose bytes differ between runs. What they are was not
found, and none of the stage logs shows a difference. The GDS files differ
in their digests and not in their size. They were not compared by layer.
The layout picture (``r15_routed.png``), drawn from R15's final DEF, is
byte for byte that of R14.

Sign-off
~~~~~~~~

Sign-off compared the project's locked copies (``lock``) and the figures
with R14's record (``record``, 20 items within 2%, a slack within 2% of the
period). Every figure of its report equals R14's. Its worst paths:

- setup at SS, +7.9 ps: ``u_round_ctrl/odd_select_copy[3].odd_select_q`` to
  ``u_mul_pool/multiplier[0].operand_b_q[89]``;
- hold at SS, +9.6 ps: ``west_data[429]`` to
  ``u_ingress/buffer[1].data_q[429]``; at FF +6.3 ps;
- slew at SS, 272.2 ps at ``u_ring_node/_1267_/A`` against 320 ps.

The mutant check ran its bench scripts with no tool error (29 of 30 caught,
19 of 20 in control logic). Its survivors are the two of earlier runs: a
write-data bit of ``u_basis_hi`` stuck at 0, and ``!frames_done`` stuck at
1 in ``u_round_ctrl``'s issue decision.

The stall and challenge check of the back-end checks::

    Stall to every endpoint                          56.6 ps over  1167 endpoints, worst u_ingress/stall_copy[7].stall_q$_DFF_P_/QN -> u_mul_pool/multiplier[1].u_gate_operand/u_icg/ENA
    Any path through clock gate enables              42.2 ps over    42 endpoints, worst u_round_ctrl/state_q[0]$_SDFF_PP0_/QN -> u_mul_pool/multiplier[0].u_gate_operand/u_icg/ENA
    Challenge capture to its consumers              607.8 ps over   512 endpoints, worst u_round_ctrl/challenge[49]$_DFFE_PP_/QN -> u_twiddle/challenge_q[49]$_DFF_P_/D

``runs/signoff.csv`` was written again from R15's build by ``signoff run
signoff/sfe.toml --record`` with its own output folder, after the release
run. That run passed (``SIGNOFF PASS sfe: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``) and wrote the same 18
figures as R14's record, so the file did not change.

Cells by origin
~~~~~~~~~~~~~~~

``make cell-origin`` in R15's back-end checks::

    CELL ORIGIN PASS: 485354 instances classified, 4956 hold buffers grouped, table in build/sfe/reports/cell_origin.txt

    Origin                           Cells   Area (um2)
    Synthesized logic and flops      60671       9495.5
    Port buffers                      1975        144.6
    Design repair buffers             2197        452.5
    Scan hold buffers, flow           1192         86.9
    Hold buffers, resizer             3764        274.4
    Clock tree buffers                1105        264.2
    Clock balancing buffers            759         77.5
    Standard cells without fill, taps, end caps and memories: 71688, 10798.3 um2

Of the resizer's hold buffers, 637 are on memory inputs, 1,355 on input
ports and 1,302 between registers of ``u_writeback``.

Release 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are sign-off's unless the row says otherwise. Buffer counts are
``make cell-origin``'s on each final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (1.0)
     - R15
     - 1.1 target
   * - Hold buffers, the flow's / the resizer's
     - 8,784 / 5,486
     - 1,192 / 3,764
     - 5,000 in all
   * - Clock balancing buffers / tree buffers
     - 1,235 / 1,107
     - 759 / 1,105
     -
   * - Placed standard cells
     - 81,474
     - 71,688
     - 72,000
   * - Cell area
     - 11,526.2 um2
     - 10,798.3 um2
     - 10,900 um2
   * - Insertion delay of ``core_clk`` at SS
     - 374.3 ps
     - 349.6 ps
     - lower
   * - Power on the workload at TT
     - 42.18 mW
     - 41.57 mW
     - lower
   * - of it clock network / combinational / sequential / memories
     - 3.15 / 13.59 / 5.13 / 20.32 mW
     - 2.97 / 13.13 / 5.15 / 20.32 mW
     -
   * - Leakage
     - 0.99 mW
     - 0.99 mW
     -
   * - Setup at SS / TT / FF, ``func``
     - +18.9 / +158.4 / +216.6 ps
     - +7.9 / +154.4 / +215.7 ps
     - >= 0
   * - Setup at SS, ``shift``
     - +345.7 ps
     - +346.6 ps
     - >= 0
   * - Hold at SS / TT / FF
     - +3.0 / +10.4 / +3.1 ps
     - +9.6 / +9.8 / +6.3 ps
     - no thinner than 1.0's at SS and FF
   * - Clock skew (sign-off)
     - 65.1 ps
     - 58.6 ps
     - <= 80 ps
   * - Port skew of ``core_clk`` at SS
     - 24.8 ps
     - 27.5 ps
     - <= 46.9 ps
   * - SLVT share
     - 17.1%
     - 19.4%
     - <= 25%
   * - IR drop, VDD / VSS
     - 1.04% / 0.84%
     - 1.03% / 0.92%
     - <= 3%
   * - Wire length
     - 664,529 um
     - 659,393 um
     -
   * - DRC / LVS
     - 0 / clean
     - 0 / clean
     - clean
   * - Stall enable / challenge capture, setup at SS
     - +58.4 / +573.4 ps
     - +56.6 / +607.8 ps
     - reported

What each class of change removed, and what it
cost in slack, is given for R14 in ``r13_release.rst`` and holds for R15,
whose layout is R14's.

What is open
~~~~~~~~~~~~

- The tree stage's delay buffer removal acts on its own timing, which
  differs from the database timed anew (``r13_trials.rst``), and costs the
  route stage 53 ps of setup at SS against R12 on multiplier 0's operand
  registers before the repair stage mends it.
- The database bytes that differ between runs from global route on were
  not identified, and the GDS was not compared by layer.
