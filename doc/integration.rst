Hoopoe-SFE integration
======================

Hoopoe-SFE (``sfe``) is one flat ASAP7 hard macro with its own supply grid,
clock trees and scan chains, and the chip places sixteen of them, one for
each pair of HBM3 channels. You connect each instance to the operand fabric
on its west edge, the hasher on its east edge, the transcript unit on its
north edge and the register ring, resets and scan on its south edge. What
the ports and registers do is specified in the Hoopoe-SFE interface, and
this guide does not repeat it.

The figures below come from run R11, and each names that run. R10 is one
``make signoff`` from a clean clone with an empty build at commit
``8f488e8``. R11 took R10's stages through the route stage by their content
stamps and ran the repair stage, the hold stage, fill, the views, the
project's checks and sign-off again at commit ``90a640c``, so the views, the
checks and sign-off all read the same database. Two flow changes came in
between. The repair stage now repairs slew to 1/1.65 of the limit, a 40%
margin taken from the largest growth of wire capacitance that R10's second
route gave any net, and the hold stage's threshold voltage swaps take each
path's names before swapping. R11's hold stage found no slew miss. For hold
at FF it swapped five cells from LVT to RVT, each to a twin with the same
layout: the flop ``u_round_ctrl/memory_address[1]``, the buffers
``u_round_ctrl/_3036_`` and ``u_round_ctrl/_3044_``, and the flops
``u_writeback/odd_data_q[188]`` and ``u_writeback/odd_data_q[178]``.
R11's sign-off verdict is
``SIGNOFF PASS sfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``.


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

The outline is 127.98 um by 255.96 um (32,757.8 um²), with the long edges
west and east (R11). It is the outline fixed at the RTL freeze. The
floorplan stage derives it from the synthesized area at 53% core
utilization, and the floorplan check fails on any other outline. Inside,
signals use M2 to M7 and the supply grid reaches M9, as high as sign-off
allows each. The abstract obstructs every layer from M1 to M9 over the whole
outline, so none of your wires may cross the block, and the channels between
instances must carry the ring, the resets and any other chip wiring.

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
     - Span (R11)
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
each net repeats every 16.2 um. Counted from the block's origin in R11's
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
Sign-off's static analysis of run R11, at TT (0.7 V), gives the block's own
part, and the rest is left for the chip's grid down to the straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop (R11)
     - Worst point (R11)
     - Left for the levels above
   * - VDD
     - 1.07% (7.5 mV)
     - ``input132`` at (2.13 um, 255.15 um), the north-west corner
     - 1.93% (13.5 mV)
   * - VSS
     - 0.84% (5.9 mV)
     - ``clkbuf_1_0_0_core_clk`` at (62.32 um, 134.46 um), the middle of
       the block
     - 2.16% (15.1 mV)

Each instance draws 42.2 mW on the workload (R11), which is 60 mA at 0.7 V.
These drops rest on the memories' assumed power (see Estimates).


Clocks
------

``core_clk`` enters at the middle of the west edge on M6 and ``ring_clk`` on
the south edge on M5 at x = 73.93 um, between the ring's inputs and outputs.
Each feeds its own tree inside the block, and ``ring_clk`` reaches only the
ring node and its synchronizers in the south strip. Sign-off drives both
clock pins with a ``BUFx4_ASAP7_75t_R``, and they load 17.7 fF
(``core_clk``) and 12.6 fF (``ring_clk``) in R11's SS model.

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. Your clock tree must therefore treat
each block's clock pin as a sink whose registers lie one insertion delay
further on, and balance them against the partners' registers. The table
gives the insertion delay of R11 at each corner. The mean is taken over the
early and late arrivals together, as sign-off reports it. The range runs
from the earliest arrival with the early derate of 5% to the latest with
the late derate, over every register and memory clock pin. Both were read
from R11's final database and parasitics in one OpenROAD session for each
corner (``make integration-figures``).

.. list-table::
   :header-rows: 1

   * - Corner (R11)
     - ``core_clk`` mean
     - ``core_clk`` range
     - ``ring_clk`` mean
     - ``ring_clk`` range
   * - SS
     - 373.4 ps
     - 318.6 ps to 435.3 ps
     - 141.2 ps
     - 121.9 ps to 179.4 ps
   * - TT
     - 273.9 ps
     - 236.0 ps to 337.8 ps
     - 106.1 ps
     - 90.9 ps to 137.7 ps
   * - FF
     - 219.3 ps
     - 188.2 ps to 283.7 ps
     - 87.9 ps
     - 74.8 ps to 115.9 ps

The timing models carry the insertion delay as minimum and maximum clock
tree paths on the clock pins. For a rising edge these are 301.4 ps and
378.9 ps for ``core_clk`` and 102.4 ps and 144.4 ps for ``ring_clk`` at SS,
and 186.1 ps and 257.6 ps, and 70.0 ps and 101.5 ps, at FF (R11). The
flow's clock skew check reads 57.6 ps over the late arrivals of R11's
``core_clk`` tree at SS and 66.6 ps at FF, within its limit of 80 ps. The
repair stage puts the late clock arrivals of the 3,914 registers behind the
ports between 377.9 ps and 428.8 ps at SS, around their mean of 404.6 ps
(R11).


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
at the pin, and the ``core_clk`` hold figures of 190 ps to 279 ps at SS
reflect the same delay. Each figure is the worst over the group's bits and
both edges of the data (R11).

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
     - 102.6 ps
     - 223.3 ps
     - 42.8 ps
     - 138.2 ps
   * - ``west_data``
     - ``core_clk``
     - 76.1 ps
     - 279.2 ps
     - 38.6 ps
     - 160.3 ps
   * - ``east_wb_credit``
     - ``core_clk``
     - -8.1 ps
     - 242.8 ps
     - -12.0 ps
     - 149.4 ps
   * - ``east_leaf_credit``
     - ``core_clk``
     - 6.5 ps
     - 189.9 ps
     - -18.4 ps
     - 132.0 ps
   * - ``north_poly_ready``
     - ``core_clk``
     - -114.3 ps
     - 201.1 ps
     - -110.4 ps
     - 143.1 ps
   * - ``north_chal_valid``
     - ``core_clk``
     - -68.4 ps
     - 189.8 ps
     - -72.1 ps
     - 142.5 ps
   * - ``north_chal_data``
     - ``core_clk``
     - -118.8 ps
     - 231.8 ps
     - -108.0 ps
     - 160.6 ps
   * - ``scan_in[0:7]``
     - ``core_clk``
     - -129.7 ps
     - 243.0 ps
     - -119.5 ps
     - 167.2 ps
   * - ``ring_in_valid``
     - ``ring_clk``
     - 470.3 ps
     - 29.0 ps
     - 245.2 ps
     - 40.5 ps
   * - ``ring_in_data``
     - ``ring_clk``
     - 554.4 ps
     - 38.8 ps
     - 311.7 ps
     - 47.2 ps
   * - ``ring_node_id``
     - ``ring_clk``
     - 507.5 ps
     - -26.9 ps
     - 263.8 ps
     - 11.7 ps
   * - ``scan_in[8]``
     - ``ring_clk``
     - 4.8 ps
     - 28.5 ps
     - -16.6 ps
     - 37.2 ps

.. list-table:: Outputs, clock to output at 4 fF
   :header-rows: 1

   * - Outputs
     - Clock
     - Latest at SS
     - Earliest at FF
   * - ``west_credit``
     - ``core_clk``
     - 635.8 ps
     - 375.3 ps
   * - ``west_link_up``
     - ``core_clk``
     - 605.8 ps
     - 356.4 ps
   * - ``east_wb_valid``
     - ``core_clk``
     - 546.9 ps
     - 320.9 ps
   * - ``east_wb_data``
     - ``core_clk``
     - 496.2 ps
     - 259.4 ps
   * - ``east_leaf_valid``
     - ``core_clk``
     - 559.3 ps
     - 321.0 ps
   * - ``east_leaf_data``
     - ``core_clk``
     - 533.9 ps
     - 262.5 ps
   * - ``east_leaf_tag``
     - ``core_clk``
     - 482.6 ps
     - 264.5 ps
   * - ``east_link_up``
     - ``core_clk``
     - 539.2 ps
     - 315.6 ps
   * - ``north_poly_valid``
     - ``core_clk``
     - 590.7 ps
     - 329.1 ps
   * - ``north_poly_data``
     - ``core_clk``
     - 529.8 ps
     - 261.5 ps
   * - ``north_chal_ready``
     - ``core_clk``
     - 667.3 ps
     - 372.3 ps
   * - ``north_link_up``
     - ``core_clk``
     - 649.9 ps
     - 378.4 ps
   * - ``scan_out[0:7]``
     - ``core_clk``
     - 634.3 ps
     - 338.2 ps
   * - ``ring_out_valid``
     - ``ring_clk``
     - 290.8 ps
     - 161.5 ps
   * - ``ring_out_data``
     - ``ring_clk``
     - 367.8 ps
     - 155.0 ps
   * - ``scan_out[8]``
     - ``ring_clk``
     - 284.1 ps
     - 159.6 ps

Output transitions at 4 fF stay under 40 ps at SS. Input pins load at most
1.4 fF, except ``ring_in_data[0]`` (21.2 fF) and ``ring_in_data[48]``
(17.8 fF), whose first cell stands north of the memory row, more than 100 um
from the pin (SS model, R11). The models describe the ``func`` mode only.
``scan_en`` has no arcs, because the functional constraints hold it at 0,
and the shift mode, at 100 MHz on both clocks, is given by its own
constraints. The outputs ``east_leaf_tag[37:39]`` have no arcs either. The
RTL sets the tag's top three bits to 0, and the block drives them from a
tie-low cell. The models also carry a setup arc from each reset to its clock
(-242.8 ps for ``core_rst_n`` and -69.7 ps for ``ring_rst_n`` at SS), which
stems from the maximum delay that the block's constraints put on the reset's
path to its synchronizer. Both resets are asynchronous, and you need not
time them against a clock.

The views check (``make check-views``, ``scripts/check_views.tcl``)
compares the arcs of both models with flat timing of the routed block and
passes an arc only when the two agree within 5.0 ps. In run R11 both models
pass, and the largest difference is 2.0 ps at SS and 1.0 ps at FF, both on
the clock-to-output arc of ``east_leaf_data[507]``.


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
     - Power (R11)
   * - Clock network
     - 3.15 mW
   * - Registers
     - 5.12 mW
   * - Combinational logic
     - 13.60 mW
   * - Memories, of which 18.0 mW is the assumed 3 mW for each of six
     - 20.32 mW
   * - Total
     - 42.19 mW

Of the total, leakage is 0.99 mW. R11's workload used 386.3 nJ, and sixteen
instances at the same activity draw 675 mW.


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
