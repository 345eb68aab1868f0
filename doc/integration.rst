Hoopoe-SFE integration
======================

Hoopoe-SFE (``sfe``) is one flat ASAP7 hard macro with its own supply grid,
clock trees and scan chains, and the chip places sixteen of them, one for
each pair of HBM3 channels. You connect each instance to the operand fabric
on its west edge, the hasher on its east edge, the transcript unit on its
north edge and the register ring, resets and scan on its south edge. What
the ports and registers do is specified in the Hoopoe-SFE interface, and
this guide does not repeat it.

The figures below come from run R6, the latest routed build, and each
names that run. The final run will replace them. R6 is not signed off. One
setup path inside the block misses by 14.4 ps at SS, and the clock of one
register behind the ports arrives 47.5 ps after their mean, 0.7 ps over the
limit of 46.9 ps (5% of the period).


Hand-off views
--------------

``make views`` writes the views into ``build/sfe/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``sfe.lef``
     - abstract with the outline, the signal and supply pins and the
       obstructions
   * - ``sfe.gds``
     - layout, with each memory as an empty cell ``fakeram_256x128``
   * - ``sfe.v``
     - routed netlist, without physical-only cells
   * - ``sfe.spef``
     - extracted parasitics of the routed netlist
   * - ``sfe_ss.lib``, ``sfe_ff.lib``
     - timing models of the ``func`` mode at SS (0.63 V, 100 C) and FF
       (0.77 V)
   * - ``sfe_func.sdc``, ``sfe_shift.sdc``
     - the block's constraints for each mode
   * - ``east_pin_order.txt``
     - the east edge's pin order, which is the hasher's


Outline and orientation
-----------------------

The outline is 127.98 um by 255.96 um (32,757.8 um²), with the long edges west
and east (R6). It was fixed at the RTL freeze. Inside, signals use M2 to M7
and the supply grid reaches M9, as high as sign-off allows each. The abstract
obstructs every layer from M1 to M9 over the whole outline, so none of your
wires may cross the block, and the channels between instances must carry the
ring, the resets and any other chip wiring.

Place every instance in R0. The pins sit on the kit's tracks counted from
the block's origin (M4 and M5 at 12 nm plus multiples of 48 nm, M6 and M7 at
16 nm plus multiples of 64 nm). Mirrored in either axis, the M4 and M6 pins
(MX) or the M5 and M7 pins (MY) can no longer all lie on your tracks at any
one offset, and a rotation would turn the pins and the M9 straps across
their layers' preferred directions. The abstract declares no symmetry, so a
placer that honours it keeps R0 as well. With your tracks laid out in the
kit's pattern from your own origin, put the block's origin on a multiple of
0.192 um in both directions. A horizontal pitch of 129.6 um between
neighbouring instances keeps both the tracks and the M9 straps (below) in
line.


Pins
----

The block has 2,002 signal pins and the two supplies. Each side's pins
alternate between its two layers, and each pin is a rectangle at the edge,
24 nm wide and 84 nm deep on M4 and M5, 32 nm wide and 70 nm deep on M6 and
M7. The long edges keep their pins clear of the memory row at the south end.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Layers
     - Span (R6)
     - Order
   * - West
     - 516
     - M4, M6
     - y = 100.33 um to 253.84 um
     - from south to north ``west_data[0:255]``, ``west_valid``,
       ``west_credit``, ``west_link_up``, ``west_data[256:511]``, with
       ``core_clk`` on M6 at y = 127.95 um between ``west_data[92]`` and
       ``west_data[93]``
   * - East
     - 813
     - M4, M6
     - y = 100.28 um to 253.88 um
     - from south to north ``east_leaf_data[0:511]``,
       ``east_leaf_tag[0:39]``, ``east_leaf_valid``,
       ``east_wb_data[0:255]``, ``east_wb_valid``, ``east_leaf_credit``,
       ``east_wb_credit``, ``east_link_up``
   * - North
     - 517
     - M5, M7
     - x = 2.12 um to 125.87 um
     - from west to east ``north_chal_valid``, ``north_chal_ready``,
       ``north_chal_data[0:127]``, ``north_link_up``, ``north_poly_ready``,
       ``north_poly_valid``, ``north_poly_data[0:383]``
   * - South
     - 156
     - M5, M7
     - x = 2.41 um to 125.58 um
     - from west to east ``core_rst_n``, ``scan_en``, ``scan_in[0:8]``,
       ``scan_out[0:8]``, ``ring_rst_n``, ``ring_node_id[0:3]``,
       ``ring_in_valid``, ``ring_in_data[0:63]``, ``ring_clk``,
       ``ring_out_valid``, ``ring_out_data[0:63]``

The pin order of each edge is set by the block's pin stage, and the east
order is the hasher's. A change to either is a change of the block.


Supply
------

The supply pins are the block's M9 straps. Eight VDD and eight VSS straps,
each 1.6 um wide, run the full height of the block and alternate at 8.1 um, so
each net repeats every 16.2 um. Counted from the block's origin in R6's
abstract, the VSS straps are centred at x = 4.59 um + k × 16.2 um and the VDD
straps at x = 12.69 um + k × 16.2 um, for k from 0 to 7. Inside the block the
cell rails on M1 and M2 are stacked up to these straps. Over the memory row,
five M8 straps of each net (1.6 um wide, 16.2 um pitch, between y = 18.4 um
and 92.9 um) join the memories' M5 straps to M9. The M8 straps lie under the
obstruction and are not pins. The abstract also lists three short VDD and two
short VSS M9 shapes, 0.4 um wide, over the memory row. You need not reach
them.

Connect your VDD and VSS to every full-height strap. Either continue your
own M9 straps into the block's at its north and south edges, where each
strap reaches the outline, or drop vias from the layer above M9 onto the
straps. Sign-off holds each M9 pin shape at the ideal supply, so any drop
along a strap between your connections and the block's cells counts against
your share of the budget below.

The specification allows each rail 3% of the supply at the workload's power.
Sign-off's static analysis of run R6, at TT (0.7 V), gives the block's own
part, and the rest is left for the chip's grid down to the straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop (R6)
     - Worst point (R6)
     - Left for the levels above
   * - VDD
     - 1.04% (7.3 mV)
     - output buffer ``output1522`` at (2.40 um, 255.15 um), the north-west
       corner
     - 1.96% (13.7 mV)
   * - VSS
     - 0.87% (6.1 mV)
     - clock buffer ``clkbuf_1_0_0_core_clk`` at (62.32 um, 134.46 um)
     - 2.13% (14.9 mV)

Each instance draws 42.0 mW on the workload (R6), which is 60 mA at 0.7 V.
These drops rest on the memories' assumed power (see Estimates).


Clocks
------

``core_clk`` enters at the middle of the west edge on M6 and ``ring_clk`` on
the south edge on M5 at x = 73.93 um, between the ring's inputs and outputs.
Each feeds its own tree inside the block, and ``ring_clk`` reaches only the
ring node and its synchronizers in the south strip. Sign-off drives both
clock pins with a ``BUFx4_ASAP7_75t_R``, and they load 17.5 fF
(``core_clk``) and 11.3 fF (``ring_clk``) in R6's SS model.

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. Your clock tree must therefore treat
each block's clock pin as a sink whose registers lie one insertion delay
further on, and balance them against the partners' registers. The table
gives the insertion delay of R6 at each corner. The mean is sign-off's
figure. The range runs from the earliest arrival with the early derate of
5% to the latest with the late derate, over every register and memory clock
pin, and was read from R6's final database and parasitics in one OpenROAD
session for each corner.

.. list-table::
   :header-rows: 1

   * - Corner (R6)
     - ``core_clk`` mean
     - ``core_clk`` range
     - ``ring_clk`` mean
     - ``ring_clk`` range
   * - SS
     - 378.5 ps
     - 328.8 ps to 455.7 ps
     - 135.9 ps
     - 117.9 ps to 159.6 ps
   * - TT
     - 277.7 ps
     - 241.8 ps to 341.5 ps
     - 102.2 ps
     - 88.3 ps to 120.5 ps
   * - FF
     - 222.2 ps
     - 192.4 ps to 287.1 ps
     - 84.7 ps
     - 72.9 ps to 100.8 ps

The timing models carry the insertion delay as minimum and maximum clock
tree paths on the clock pins. For a rising edge these are 312.3 ps and
395.0 ps for ``core_clk`` and 99.8 ps and 127.1 ps for ``ring_clk`` at SS,
and 190.6 ps and 260.8 ps, and 68.3 ps and 87.6 ps, at FF (R6). Sign-off
reads a skew of 68.9 ps in R6's ``core_clk`` tree, and at SS the clock of one
register behind the ports arrives 47.5 ps after their mean, the open miss
named above.


Port timing
-----------

The budget of each port, the delay that it may take outside the block, is
given in the interface's Ports table. Sign-off times the block with every
input driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF.
The models were written from the functional constraints without the
driving cells, and the output figures below are read from their tables at
4 fF. The tables run from 1.44 fF to 92.16 fF, so you can time your real
loads.

The arcs count from the clock edge at the block's clock pin, so they include
the insertion delay. A negative setup lets the data arrive after the edge
at the pin, and the hold figures near 200 ps at SS reflect the same delay.
Each figure is the worst over the group's bits and both edges of the data
(R6).

.. list-table:: Inputs
   :header-rows: 1

   * - Inputs
     - Clock
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``west_valid``
     - ``core_clk``
     - 104.9 ps
     - 242.2 ps
     - 49.9 ps
     - 143.4 ps
   * - ``west_data``
     - ``core_clk``
     - 45.2 ps
     - 272.9 ps
     - 18.0 ps
     - 163.2 ps
   * - ``east_wb_credit``
     - ``core_clk``
     - -7.6 ps
     - 245.2 ps
     - -12.1 ps
     - 151.1 ps
   * - ``east_leaf_credit``
     - ``core_clk``
     - 8.8 ps
     - 191.4 ps
     - -17.2 ps
     - 133.2 ps
   * - ``north_poly_ready``
     - ``core_clk``
     - -132.2 ps
     - 215.0 ps
     - -106.7 ps
     - 153.0 ps
   * - ``north_chal_valid``
     - ``core_clk``
     - -41.8 ps
     - 202.4 ps
     - -60.2 ps
     - 148.0 ps
   * - ``north_chal_data``
     - ``core_clk``
     - -118.3 ps
     - 229.5 ps
     - -106.5 ps
     - 156.5 ps
   * - ``scan_in[0:7]``
     - ``core_clk``
     - -96.4 ps
     - 224.1 ps
     - -93.8 ps
     - 161.1 ps
   * - ``ring_in_valid``
     - ``ring_clk``
     - 414.5 ps
     - 27.8 ps
     - 223.5 ps
     - 40.4 ps
   * - ``ring_in_data``
     - ``ring_clk``
     - 580.4 ps
     - 35.8 ps
     - 343.8 ps
     - 46.6 ps
   * - ``ring_node_id``
     - ``ring_clk``
     - 454.5 ps
     - -43.7 ps
     - 230.8 ps
     - 5.6 ps
   * - ``scan_in[8]``
     - ``ring_clk``
     - 7.0 ps
     - 26.3 ps
     - -15.2 ps
     - 36.0 ps

.. list-table:: Outputs, clock to output at 4 fF
   :header-rows: 1

   * - Outputs
     - Clock
     - Latest at SS
     - Earliest at FF
   * - ``west_credit``
     - ``core_clk``
     - 650.6 ps
     - 381.3 ps
   * - ``west_link_up``
     - ``core_clk``
     - 625.0 ps
     - 365.4 ps
   * - ``east_wb_valid``
     - ``core_clk``
     - 562.1 ps
     - 327.7 ps
   * - ``east_wb_data``
     - ``core_clk``
     - 509.8 ps
     - 265.5 ps
   * - ``east_leaf_valid``
     - ``core_clk``
     - 572.4 ps
     - 327.2 ps
   * - ``east_leaf_data``
     - ``core_clk``
     - 568.0 ps
     - 272.6 ps
   * - ``east_leaf_tag``
     - ``core_clk``
     - 495.1 ps
     - 270.3 ps
   * - ``east_link_up``
     - ``core_clk``
     - 568.3 ps
     - 336.1 ps
   * - ``north_poly_valid``
     - ``core_clk``
     - 606.8 ps
     - 335.3 ps
   * - ``north_poly_data``
     - ``core_clk``
     - 553.9 ps
     - 267.7 ps
   * - ``north_chal_ready``
     - ``core_clk``
     - 622.6 ps
     - 352.9 ps
   * - ``north_link_up``
     - ``core_clk``
     - 681.8 ps
     - 395.9 ps
   * - ``scan_out[0:7]``
     - ``core_clk``
     - 666.4 ps
     - 363.8 ps
   * - ``ring_out_valid``
     - ``ring_clk``
     - 304.7 ps
     - 168.1 ps
   * - ``ring_out_data``
     - ``ring_clk``
     - 368.8 ps
     - 161.5 ps
   * - ``scan_out[8]``
     - ``ring_clk``
     - 297.8 ps
     - 165.8 ps

Output transitions at 4 fF stay under 40 ps at SS. Input pins load at most
1.4 fF, except ``ring_in_data[0]`` (21.8 fF) and ``ring_in_data[48]``
(17.6 fF), whose first cell stands above the memory row, more than 100 um
from the pin (SS model, R6). The models describe the ``func`` mode only.
``scan_en`` has no arcs, because the functional constraints hold it at 0,
and the shift mode, at 100 MHz on both clocks, is given by its own
constraints. The models also carry a setup arc from each reset to its
clock (-270.9 ps for ``core_rst_n`` and -67.4 ps for ``ring_rst_n`` at SS),
which stems from the maximum delay that the block's constraints put on the
reset's path to its synchronizer. Both resets are asynchronous, and you need
not time them against a clock.

The views check, ``scripts/check_views.tcl``, compares the arcs of both
models with flat timing of the routed block and passes them only within the
tolerance that the check sets.


Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each
enters its own domain through a two-flop synchronizer. Hold each low for at
least 4 cycles of its own clock, with both clocks running. No order between
them is required, and either may be applied alone. At power-up, assert both,
release them in either order, and issue a start over the ring only after
``core_rst_n`` has risen, because a start open during a core reset is
cancelled. A domain enters reset at the third edge of its clock after the
fall and leaves it at the third edge after the rise, one edge later when the
change falls in the synchronizer's setup and hold window. The interface
gives the edges in its section Reset timing and the outcome for open
commands in its section Resets and open commands.


Link-up
-------

``west_link_up``, ``east_link_up`` and ``north_link_up`` fall together when
the core enters reset and rise together at the tenth ``core_clk`` edge after
``core_rst_n`` rises. While a link is low, the block drives that side's
valid, ready and credit outputs low and ignores that side's valid and credit
inputs. The fabric port, the hasher and the transcript unit beside each
instance must clear their credit and handshake state while the link is low,
as the interface's section Link-up requires. The links of one instance are
independent of every other instance's, so you can reset one engine while
the others run.


Configuration registers
-----------------------

Each instance is a node of the register ring on ``ring_clk`` (10 ns), and
its eleven registers, the packet format and the commands are given in the
interface's sections Ring packets, Registers and Commands and status. Tie
``ring_node_id`` of each instance to its own value. The field has four bits,
so the ring addresses sixteen nodes. Every packet leaves on ``ring_out`` one
ring cycle after it arrived, so each instance on the ring adds one ring
cycle to a packet's trip. The ID register reads MULTIPLIERS, which is 2 as
built.


Power
-----

Sign-off measures power on the testbench's workload run (``+test=workload``,
seed 1, 9,155.8 ns), in ``func`` mode at TT, with activity from the final
netlist and the extracted parasitics. Glitches are not counted, because the
activity comes from a simulation without cell delays.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (R6)
   * - Clock network
     - 3.24 mW
   * - Registers
     - 5.16 mW
   * - Combinational logic
     - 13.30 mW
   * - Memories, of which 18.0 mW is the assumed 3 mW for each of six
     - 20.32 mW
   * - Total
     - 42.01 mW

Of the total, leakage is 0.99 mW. R6's workload used 384.6 nJ, and sixteen
instances at the same activity draw 672 mW.


Estimates
---------

The memories are ASAP7 ``fakeram_256x128`` macros, which have a typical
Liberty view only and no layout. The following figures rest on them and are
estimates.

- Timing through the memories uses the typical view at every corner, with a
  derate of 10% early and late.
- The memories' power is the 3 mW for each that sign-off is told to add to
  what their Liberty view states, so the total power and the IR drops above
  are estimates too.
- The GDS holds each memory as an empty cell, and sign-off's DRC and LVS
  took the memories as their LEF pins.
