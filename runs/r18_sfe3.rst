Runs R18 to R20: sfe3 with its mended grid, and sfe again
=========================================================

Run R18
-------

R18 built ``sfe3`` with the grid of trial T10 (``t10_sfe3_grid.rst``): VDD
first among the M9 straps. It ran at commit ``f5f9933`` at eight threads,
in ``build/sfe3``, with ``make LEVEL=sfe3 NUM_CORES=8 signoff
SIGNOFF_ARGS=--record``, from 02:36 to 07:03. The flow settings file had
changed, so every stage from synthesis on ran again. ``signoff/pending``
had its two ``sfe3`` rows taken out in the working tree. Sign-off gave::

    PASS  ir           2 of 2 items passed, 971 s
    FAIL  slack        34 of 36 items passed, 485 s
            fail hold/func/FF: -0.005049 ns (at least 0), u_writeback/odd_data_q[10]$_DFF_P_/QN to u_code_odd/u_mem/wd_in[10]; 1 of 23925 endpoints miss, by 0.005049 ns in all
            fail hold/shift/FF: -0.005049 ns (at least 0), u_writeback/odd_data_q[10]$_DFF_P_/QN to u_code_odd/u_mem/wd_in[10]; 1 of 23925 endpoints miss, by 0.005049 ns in all
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sfe3 (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

IR drop
~~~~~~~

The grid mended the corner:

.. list-table::
   :header-rows: 1

   * - Rail
     - R17 (VSS first)
     - T10's estimate on R17's database
     - R18 (VDD first)
   * - VDD
     - 3.10%, 21.7 mV at ``input4`` (2.40, 270.81)
     - 1.91%
     - 1.76%, 12.3 mV at ``input64`` (12.66, 270.81)
   * - VSS
     - 1.38%
     - 1.60%
     - 2.34%, 16.4 mV at ``input4`` (2.62, 271.08)

VSS now has the one-sided feed at the west end of the top row, and reads
0.74 points above T10's estimate. T10 kept R17's placement, and R18 placed
and routed the block again. R18's instance powers in that corner were not
compared with R17's. The margin to the limit is 0.66 points.

Hold
~~~~

The one miss is a path from an RVT flop (``SDFHx2``) through an RVT
inverter into a memory's data input, with no buffer between them:

::

    0.2115  u_writeback/odd_data_q[10]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
    0.2650  .../QN
    0.2899  u_writeback/_1325_/Y (INVx2_ASAP7_75t_R)
    0.2995  u_code_odd/u_mem/wd_in[10]               data arrival
    0.2558  u_code_odd/u_mem/clk, behind seven balancing buffers
    0.3046  data required (50 ps library hold, 8 ps uncertainty, 9.2 ps pessimism removed)
   -0.0050  slack

The flow's hold stage read the same -5.0 ps, and could not take a higher
threshold voltage on either cell. It never tried the memory's clock branch,
since it looked for the capturing pin by the flops' name ``CLK``, and the
memory's clock pin is ``clk``. Commit ``7de652c`` lets the stage take
either name and climb up to eight buffers up the branch.

Other figures
~~~~~~~~~~~~~

- Setup at SS: +20.7 ps, from ``east_wb_credit`` to
  ``u_ingress/stall_copy[3]``. Hold at SS is +3.8 ps and at TT +10.9 ps.
- The project's clock skew check passed at 45.9 ps at SS and 44.8 ps at FF,
  with the memories' clock pins. R17's 80.2 ps came from the clock gate
  delay step, which T9 took out again.
- The router's peaks were 34.1 GB in detailed routing and 36.3 GB in the
  repair stage.

Stages
~~~~~~

Synthesis took 3 minutes, the floorplan to the power grid 3, global
placement 18, placement and stitching 3, and the clock tree 10. The route
stage took 84 minutes, and the repair stage 87. From 05:40, the repair
stage ran beside run R19's global route. Sign-off took 22 minutes.

Run R19
-------

R19 was ``make NUM_CORES=8 signoff`` of ``sfe`` at commit ``3556187``, in
an emptied ``build/sfe``, from 05:15. It was meant to check ``sfe`` through
the whole flow after the tree stage's timing fix.

Its route stage was held with SIGSTOP from 05:40 to 05:55, so that its
detailed routing would not start beside R18's repair stage. At global route
it read the same figures as run R16: setup +0.3 ps after the repair, and
hold +14.4 ps at SS and +9.1 ps at FF.

The kernel killed its detailed routing at 06:45 for want of memory. The
router held 28.7 GB, and R18's sign-off was running beside it. R19 gave no
routed figure. **Sign-off of a level must not run beside a detailed
route.**

Run R20
-------

R20 is R18's build from the hold stage on, with the hold stage of commit
``7de652c``. It ran ``make LEVEL=sfe3 NUM_CORES=8 signoff
SIGNOFF_ARGS=--record`` from 07:04, in ``build/sfe3``.

The stage climbed the memory's branch one buffer a round. It took the
memory's clock driver and then all seven balancing buffers above it from
LVT to SLVT, eight rounds in all, up to the bound of eight buffers. The miss
went from -5.0 ps through -3.5, -2.2, -1.2, -0.3, +0.7, +1.6 and +2.5 to
+3.6 ps. The same rounds clocked four other memories earlier (8 buffers),
and register branches (7 buffers). The stage swapped 37 cells in all,
against R18's 22: 23 clock buffers, and the launching flops or end drivers
of the rest. Its own timing then read:

::

    slow: setup WNS 23.1 TNS 0.0, hold WNS 6.2 TNS 0.0
    fast: setup WNS 182.1 TNS 0.0, hold WNS 3.6 TNS 0.0
    typical: setup WNS 128.2 TNS 0.0, hold WNS 8.5 TNS 0.0

R20's sign-off, from 07:43 to 08:07::

    PASS  slack        36 of 36 items passed, 565 s
    PASS  ir           2 of 2 items passed, 1114 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfe3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold is +3.8 ps at SS, +10.9 ps at TT and +3.6 ps at FF, on the memory path
above. Setup at SS is +20.7 ps, as in R18. The IR drop is R18's: 1.76% on
VDD and 2.34% on VSS. The SLVT share is 19.6%, and power on the workload at
TT is 42.93 mW. The routed picture is ``r20_sfe3_routed.png``. It is R18's
layout, since the hold stage changes no wire.

R20 is not a release run. R18 ran in the working checkout, with the two
``sfe3`` rows taken out of ``signoff/pending`` by hand. R20 is R18's build
finished from the hold stage. Its figures are now ``sfe3``'s record.
