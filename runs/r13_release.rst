Runs R13 and R14: the first build of release 1.1
================================================

R13 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--release --record"`` in a
fresh clone of commit ``037351b`` beside the lock, with an empty
``build/``. It is the first run to GDS of the changes that trials T1 to T3
judged at the clock tree stage and global route (``r13_trials.rst``):
scan chains in the tree's order, the tree builder's delay buffers taken
off above the latest branch, balancing to the latest branch less the
tolerance, hold margins from R12's measured drift, and mirroring in a
session of its own. Its databases equal R12's through scan stitching
(same digests of ``3_place.odb`` and ``3_stitch.odb``), and its clock tree
stage printed exactly T3's lines.

R13 built every stage, its hand-off views and every back-end check passed,
but sign-off did not run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command no longer takes ``--release`` and ``--record`` in one run. Its
own hold stage had also left two hold misses at SS, so sign-off would
have failed. R14 is R13's build at commit ``e98b526``, whose hold stage
can clock a capturing branch earlier: ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` reran the hold stage, fill, the GDS, the views, the
back-end checks and sign-off, and wrote ``runs/signoff.csv``. Neither run
is the clean release run of 1.1, which is still to come.

Stages of R13
~~~~~~~~~~~~~

Times are from the databases' dates: synthesis 3 minutes, the floorplan to
the power grid 3, global placement 9, placement and stitching 3, the clock
tree 7, routing 62 (44 in detailed routing, peak 28.8 GB), the repair stage
52 (44 in detailed routing, peak 30.5 GB), the hold stage 4, fill and the
GDS 5, and the views and back-end checks 15: 165 minutes in all.

The clock tree stage::

    Removed delay buffer delaybuf_32_core_clk above clkbuf_leaf_2_core_clk_regs/A: latest register branch 409.7, was 419.2
    Removed delay buffer delaybuf_24_core_clk above clkbuf_leaf_5_u_mul_pool/multiplier[0].operand_clk/A: latest register branch 405.3, was 409.7
    Balancing round 0: 679 branches, mean arrivals 243.6 to 405.3 for a target of 395.3, 513 early, 20.0 a buffer
    Scan hops across clock nets: 5799 of 10492 before, 971 after
    Scan input hold round 0: 806 scan inputs under the margin, 806 of them across clock nets
    [INFO RSZ-0032] Inserted 3179 hold buffers.
    After the tree and its repair
      slow: setup WNS -1.5 TNS -1.9, hold WNS 10.8 TNS 0.0
      fast: setup WNS 199.2 TNS 0.0, hold WNS 5.8 TNS 0.0

Global route had no overflow (28.07% of the resources used, 771,660 um of
wire against R12's 784,627 um), and its repair added 56 scan hold buffers
and 455 of the resizer's::

    After repair at global routing
      slow: setup WNS 0.9 TNS 0.0, hold WNS 13.2 TNS 0.0
      fast: setup WNS 208.9 TNS 0.0, hold WNS 5.1 TNS 0.0

Detailed routing ended with no violation, but its extraction read setup at
SS 53 ps worse than R12's::

    After detailed routing, extracted
      slow: setup WNS -74.6 TNS -619.0, hold WNS 2.4 TNS 0.0
      fast: setup WNS 206.6 TNS 0.0, hold WNS -5.4 TNS -17.1

Every failing endpoint was an operand register of multiplier 0, fed from
``u_twiddle/read_high_q``. At SS the capturing clock arrived at 370.9 ps
(late) in R13 against 410.4 ps in R12, and the launching clock at 395.8 ps
against 407.8 ps. The operand registers hang on the clock gate whose delay
buffer the tree stage took off, below the lowered target, while the
launching register sits in the ungated registers' tree. The two branches
share only the clock port, so the 5% derate acts on their whole latency and
there is no common path to credit. Under the tree stage's own estimate that
subtree had been the latest branch, so it got no balancing buffer, and the
estimate missed where it ended after routing. The repair stage mended the
paths on the extracted wires (664 buffers in 314 nets, 34 hold buffers)::

    After the repair, before routing
      slow: setup WNS 20.2 TNS 0.0, hold WNS 9.4 TNS 0.0
      fast: setup WNS 213.2 TNS 0.0, hold WNS 8.0 TNS 0.0
      typical: setup WNS 152.9 TNS 0.0, hold WNS 13.3 TNS 0.0
    After the repair and routing, extracted
      slow: setup WNS 7.9 TNS 0.0, hold WNS -3.7 TNS -7.4
      fast: setup WNS 216.0 TNS 0.0, hold WNS 1.2 TNS 0.0
      typical: setup WNS 153.5 TNS 0.0, hold WNS 3.0 TNS 0.0

The hold misses were ``west_data[463]`` into ``u_ingress/buffer[2]`` and
``buffer[3].data_q[463]`` (-4.2 ps in a session of its own). The port's
buffer (``input604``, BUFx3 RVT) is the only cell of the path and has no
slower twin, so R13's hold stage could not mend them::

    Threshold voltage round 1: 11 hold paths under 6 ps
    No swap mends the remaining hold paths
    After the threshold voltage swaps
      slow: setup WNS 7.9 TNS 0.0, hold WNS -3.7 TNS -7.4

Every check of ``make check-backend`` passed on R13's final database,
among them ``SCAN SHIFT PASS: 9 chains`` on the new order and ``CELL ORIGIN
PASS: 485354 instances classified, 4956 hold buffers grouped``.

R14: the hold stage on R13's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where no cell of the data path can take a higher threshold voltage, the
hold stage now swaps the capturing register's leaf buffer, or the buffer
above it, to the next lower one, and keeps a swap only if the end gains,
no hold miss grows and setup stays above its floor::

    Threshold voltage round 0: 15 hold paths under 6 ps
      clkbuf_leaf_3_u_ingress\/buffer\[3\].entry_clk: BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, clocking u_ingress/buffer\[3\].data_q\[463\]$_DFF_P_/D earlier (-3.7 to 0.4 ps)
      ...
    Threshold voltage round 2: 0 hold paths under 6 ps
    Cells swapped to another threshold voltage: 19
    After the threshold voltage swaps
      slow: setup WNS 7.9 TNS 0.0, hold WNS 6.2 TNS 0.0
      fast: setup WNS 216.0 TNS 0.0, hold WNS 6.1 TNS 0.0
      typical: setup WNS 153.5 TNS 0.0, hold WNS 9.4 TNS 0.0

R14's hold stage printed exactly these lines as well. Fill, the GDS and
the views followed, every back-end check passed again, and sign-off, with
the lock compared since the clone stands beside it, passed in 36 minutes
from the hold stage on::

    PASS  slack        36 of 36 items passed, 189 s
    PASS  drc          3 of 3 items passed, 492 s
    PASS  ir           2 of 2 items passed, 693 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's worst paths:

- setup at SS, +7.9 ps: ``u_round_ctrl/odd_select_copy[3].odd_select_q`` to
  ``u_mul_pool/multiplier[0].operand_b_q[89]``;
- hold at SS, +9.6 ps: ``west_data[429]`` to
  ``u_ingress/buffer[1].data_q[429]``; at FF +6.3 ps;
- slew at SS, 272.2 ps at ``u_ring_node/_1267_/A`` against 320 ps.

The stall enable meets setup at SS by +56.6 ps over 1,167 endpoints (worst
``u_ingress/stall_copy[7].stall_q`` to the enable of multiplier 1's operand
gate), and the challenge capture by +607.8 ps over 512 endpoints (worst
``u_round_ctrl/challenge[49]`` to ``u_twiddle/challenge_q[49]``).

Against release 1.0
~~~~~~~~~~~~~~~~~~~

Figures are sign-off's unless the row says otherwise. Buffer counts are
``make cell-origin``'s on each final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (1.0)
     - R14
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

By class, at the final database against R12: ordering the chains by the
tree took the flow's scan hold buffers from 8,784 to 1,192 for 6,350 um
more flop-to-flop scan wiring; the new hold margins took the resizer's
from 5,486 to 3,764, of which the memory inputs' from 1,002 to 637 and the
input ports' from 1,516 to 1,355; the lower balancing target took the
balancing buffers from 1,235 to 759 and the insertion delay down by
24.7 ps. The cost in slack is setup at SS, +7.9 ps against +18.9 ps,
after the repair stage had to mend the -74.6 ps that the early
multiplier 0 branch left. Clock power fell by 0.18 mW and combinational
power by 0.46 mW, so the workload's power fell by 0.61 mW (1.4%).

The IR, power and memory figures are estimates, since the memories have a
typical view only.

What is open
~~~~~~~~~~~~

- No release run of 1.1 yet: one ``make signoff --release`` from a fresh
  clone of ``e98b526`` or later beside the lock, with an empty build, which
  will now compare its figures with R14's record.
- The tree stage's delay buffer removal acts on its own timing, which
  differs from the database timed anew (``r13_trials.rst``). R13's route
  stage read setup 53 ps worse than R12's, on the registers below the
  operand gate of multiplier 0 whose delay buffer it took off.
- The integration guide still gives R12's figures.
- The route, repair and hold stages were not run twice to see whether they
  repeat.

The release run came later as R15 (``r15_release.rst``). The integration
guide was refreshed from it, and its stages repeated the layout of R13 and
R14.
