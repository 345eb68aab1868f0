Trial T10: sfe3's IR drop at the north-west corner
==================================================

Run R17 (``r17_sfe3.rst``) ended with ``sfe3``'s VDD at 3.10% of drop
(21.7 mV), over the 3% limit, at the west end of the top cell row
(``input4`` at x = 2.40 um, y = 270.81 um). ``sfe``'s worst point in R15 is
the same corner, at 1.03% (7.2 mV). This trial found the cause in R17's
sign-off output and database, and chose the grid change that went into
commit ``f5f9933``.

Cause
-----

The grid is the same at both levels: M9 straps 1.6 um wide, each net every
16.2 um, VSS first at x = 4.59 um and VDD at x = 12.69 um, stacked down to
the M1 and M2 rails, which are 18 nm wide. West of the first VDD strap, each
VDD rail is fed from one side only, over 12.2 um. The VDD rail at
y = 270.81 um lies between the two top cell rows and serves both.

Those two rows hold the input buffers of the north edge's challenge bits,
whose pins stand 0.25 um apart. In ``sfe3`` each bit loads three multipliers, so each
buffer switches more load. Sign-off's instance powers, summed over the cells
west of x = 13 um in the two rows that share the top VDD rail:

.. list-table::
   :header-rows: 1

   * - Level, run
     - Lower row
     - Top row
     - Together
   * - ``sfe``, R15
     - 11.9 uW (34 cells)
     - 15.0 uW (42 cells)
     - 26.9 uW
   * - ``sfe3``, R17
     - 43.1 uW (40 cells)
     - 26.6 uW (43 cells)
     - 69.7 uW

That is 2.6 times the current on the same one-sided rail. In R17's
voltages, the top rail sits 9.5 mV low already under the strap at
x = 12.69 um (0.6905 V, against 0.6995 V on the VDD rail one pair of rows
below), since the stacked vias there carry the whole west stretch. It falls
another 12 mV towards the west edge. Between the first and second VDD
straps, the top rail's lowest point was 13.5 mV down (0.6865 V at
x = 19.8 um).

Trial
-----

Each variant rebuilt the grid on R17's routed database: every supply wire
and pin was removed, signal wiring was dropped, and the grid was built anew
with the flow's grid commands. OpenROAD's ``analyze_power_grid`` then solved
each net with R17's instance powers and the new database's M9 pins as the
feed points. These are the powers and feed points that sign-off's IR step
used in R17. The variant with R17's own grid gave R17's figures exactly
(21.7 mV on VDD, 9.64 mV on VSS), so the method reproduces sign-off's
solution on this database. The trial ran at commit ``72eb947``, in a scratch
folder; its scripts are not part of the repository.

.. list-table::
   :header-rows: 1

   * - M9 straps
     - VDD
     - VSS
   * - 16.2 um, VSS first (R17's grid)
     - 21.7 mV, 3.10%
     - 9.64 mV, 1.38%
   * - 16.2 um, VSS first, four cut columns in each stack (two in R17)
     - 18.5 mV, 2.64%
     - 6.93 mV, 0.99%
   * - 16.2 um, VDD first
     - 13.4 mV, 1.91% (x = 12.66 um, top VDD rail)
     - 11.2 mV, 1.60% (x = 2.40 um, top VSS rail)
   * - 12.96 um, VSS first
     - 14.4 mV, 2.06%
     - 6.06 mV, 0.87%
   * - 12.96 um, VDD first
     - 9.07 mV, 1.30%
     - 7.75 mV, 1.11%
   * - 10.8 um, VSS first
     - 9.93 mV, 1.42%
     - not run

A second M9 stripe at the west edge was tried first, in the same grid and
as a grid of its own. ``pdngen`` built neither, without a message, so that
route was left.

Decision
--------

``sfe3`` starts its M9 straps with VDD (``POWER_STRAP_FIRST = POWER`` in
``flow/config.mk``): VDD at x = 4.59 um + k x 16.2 um, k from 0 to 8, and
VSS at x = 12.69 um + k x 16.2 um, k from 0 to 7. The pitch, the widths and
the stacks stay as they were, so the grid blocks the same tracks. Only the
nets of the straps swap. The top VSS rail is now the one fed from one side
at the west edge. It serves only the top row, so its drop is lower. A
narrower pitch reads lower again, but adds stacks that block vertical
tracks across the whole block. That was not needed for the limit.

``sfe`` keeps VSS first and the grid of release 1.1. Its worst point is
1.03%.

The figures above come from R17's placement. Run R18 places and routes
``sfe3`` again with the new grid, and its sign-off gives the measured drop.
