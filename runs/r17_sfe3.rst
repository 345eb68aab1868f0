Run R17: the first build of sfe3 to sign-off
=============================================

R17 took the derivative ``sfe3`` from trial T5's synthesis through the flow
of commit ``c5e72eb`` at eight threads, in ``build/sfe3``: floorplan to the
tree with ``make LEVEL=sfe3 cts`` from 21:37, then ``make LEVEL=sfe3
signoff`` from 22:10 to 01:29. Synthesis is T5's (the RTL and its settings
did not change since), and every stage from the floorplan on was built
anew. It is not a clean build from an empty folder. Sign-off gave::

    FAIL  ir           1 of 2 items passed, 592 s
            fail drop/VDD: 3.0991 % (at most 3), 21.7 mV at input4 (2.403, 270.81)
    SIGNOFF FAIL sfe3 (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record failed because ``runs/signoff.csv`` has no row for ``sfe3``. Both
items are in ``signoff/pending``. Timing, electrical rules, DRC, LVS, the
bench, coverage, mutants, equivalence and the goals all passed.

Stages
------

The floorplan to the power grid took 3 minutes, global placement 13,
placement and stitching 3, the clock tree 9, global route 20, detailed
routing and extraction 67 (the router's peak 32.6 GB, against 28.0 GB for
``sfe`` in R15), the repair stage 61 (its router's peak 34.8 GB, against
29.9 GB), the hold stage 6, and fill, the GDS, the views and the back-end
checks 30, then sign-off 17. Detailed routing ended with no violation both
times. Nothing else large ran beside the routing once trial R16 (below) was
stopped.

The flow's own slack lines::

    After the tree and its repair
      slow: setup WNS -0.1 TNS -0.1, hold WNS 8.0 TNS 0.0
      fast: setup WNS 167.7 TNS 0.0, hold WNS 6.0 TNS 0.0
    After repair at global routing
      slow: setup WNS -0.1 TNS -0.1, hold WNS 11.2 TNS 0.0
      fast: setup WNS 182.5 TNS 0.0, hold WNS 7.7 TNS 0.0
    After detailed routing, extracted
      slow: setup WNS -29.4 TNS -378.4, hold WNS 3.2 TNS 0.0
      fast: setup WNS 188.9 TNS 0.0, hold WNS -7.2 TNS -41.7
    After the repair and routing, extracted
      slow: setup WNS 15.0 TNS 0.0, hold WNS 10.6 TNS 0.0
      fast: setup WNS 174.0 TNS 0.0, hold WNS -8.6 TNS -11.3
      typical: setup WNS 124.6 TNS 0.0, hold WNS 7.3 TNS 0.0
    After the threshold voltage swaps
      slow: setup WNS 15.0 TNS 0.0, hold WNS 11.0 TNS 0.0
      fast: setup WNS 174.0 TNS 0.0, hold WNS 2.3 TNS 0.0

Results
-------

Sign-off's figures on R17's final database, beside release 1.1 of ``sfe``
(R15):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sfe``, R15
     - ``sfe3``, R17
   * - Setup at SS / TT / FF, ``func``
     - +7.9 / +154.4 / +215.7 ps
     - +15.0 / +123.7 / +173.8 ps
   * - Setup at SS, ``shift``
     - +346.6 ps
     - +194.6 ps
   * - Hold at SS / TT / FF
     - +9.6 / +9.8 / +6.3 ps
     - +11.2 / +8.7 / +2.3 ps
   * - Port skew / clock skew of ``core_clk``
     - 27.5 / 58.6 ps
     - 21.7 / 41.2 ps
   * - Insertion delay of ``core_clk`` at SS
     - 349.6 ps
     - 374.7 ps
   * - Worst slew at SS (limit 320 ps)
     - 272.2 ps
     - 290.8 ps
   * - Synthesized / placed standard cells
     - 60,680 / 71,688
     - 76,863 / 88,890
   * - Cell area
     - 10,798.3 um²
     - 13,151.6 um²
   * - Hold buffers, flow's and resizer's
     - 4,956 (1,192 + 3,764)
     - 5,716 (1,249 + 4,467)
   * - SLVT share
     - 19.4%
     - 19.5%
   * - Power on the workload at TT
     - 41.57 mW
     - 42.86 mW (clock 3.36, combinational 13.48, sequential 5.55,
       memories 20.47, leakage 1.04)
   * - IR drop, VDD / VSS
     - 1.03% / 0.92%
     - 3.10% / 1.38%
   * - Fold rate, pairs a cycle
     - 0.6667 (bench at ``c5e72eb``)
     - 1.0000
   * - Energy per folded codeword pair (power over rate times clock)
     - 58.5 pJ
     - 40.2 pJ
   * - Stall to clock gate enables / any path through them, at SS
     - +56.6 / +42.2 ps
     - +64.0 / +33.1 ps
   * - Challenge broadcast at SS
     - +607.8 ps
     - +623.8 ps
   * - DRC / LVS
     - 0 / clean
     - 0 / clean

The stall path after routing runs from ``stall_copy[7]``, clocked at 392.4
ps, to the operand gate of multiplier 1, clocked at 228.6 ps. The worst
setup path at SS runs from ``odd_select_copy[4]`` to
``multiplier[1].operand_b_q[50]``. Hold at FF rests on the hold stage's
swaps: the repair stage's route left -8.6 ps, and eight swaps took it to
+2.3 ps, under the stage's margin of 6 ps.

Misses
------

- IR drop on VDD is 3.10% against 3%, at the west end of the top cell row
  (``input4``, a port buffer of the north edge). Only that row reads over
  2%, and only west of x = 26 um. The grid's vias at the first VDD strap
  (x = 12.69 um) are in the final database for that row. ``sfe``'s worst
  point is the same corner at 1.03%, so the corner is weak at both levels,
  but why ``sfe3`` drops three times as much there was not found.
- The project's clock skew check failed at SS: 80.2 ps over its 80 ps,
  from multiplier 2's ``merge[6].product[131]`` at 381.0 ps to
  ``u_weight``'s clock pin at 461.2 ps. The check counts the memories'
  clock pins, which sign-off's 41.2 ps does not. The tree stage had
  delayed the memories' clock gates above them with the register gates
  (trial T6), and the memories came out late. Trial T9 showed that the
  step gained nothing without the memories' gates, so it was taken out of
  the flow after this run.
- ``make cell-origin`` failed on the 22 buffers that the tree stage chained
  above clock gates, which fit no class. They now count as balancing
  buffers, and the count above is from the fixed script.

Run R16
-------

R16 was ``make signoff NUM_CORES=8`` of ``sfe`` at ``101007a``, in a clone
outside the lock's folder, to see the route stage with the tree timed anew.
At global route it read, against R15::

    After global routing       slow: setup WNS -18.8, hold WNS 5.7 (R15: -18.8, -4.2)
                               fast: hold WNS -10.8 TNS -21.3 (R15: -10.8, -188.2)
    After repair at global     slow: setup WNS 0.3, hold WNS 14.4 (R15: 0.9, 13.2)
    routing                    fast: hold WNS 9.1 (R15: 5.1)

It was stopped in detailed routing at 22:30 to leave memory for R17's
router, so its final figures were not measured.
