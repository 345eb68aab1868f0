Hoopoe-SFE integration
======================

Hoopoe-SFE (``sfe``) is one flat ASAP7 hard macro with its own supply grid,
clock trees and scan chains, and the chip places sixteen of them, one for
each pair of HBM3 channels. You connect each instance to the operand fabric
on its west edge, the hasher on its east edge, the transcript unit on its
north edge and the register ring, resets and scan on its south edge. What
the ports and registers do is specified in the Hoopoe-SFE interface, and
this guide does not repeat it.

The figures of ``sfe`` come from run R33, and each names that run. R33
carries the ring node's status mend and the power-up reset order of
section Resets, on the RTL, constraints and flow of commit ``baa60a0``. It
was laid out from an empty build in fresh clones of ``c89a0fe`` and
``f9dd095``, and signed off with ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--release`` in a fresh clone of ``0167e05`` on the same
build. The views, the project's checks and sign-off all read the same
database, and sign-off gave ``SIGNOFF PASS sfe: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``. ``make
integration-figures`` printed the figures from R33's build. R33 repeats
run R28, the first sign-off of the mend at ``sfe``: every figure of
``sfe`` below equals R28's except the power and the workload's length,
since sign-off now measures power on the workload run whose east partners
never hold a credit, and the VDD rail's worst point (the same drop, at a
cell 0.27 um away). The section The derivative sfe3 comes from run R32, which
carries the same mend and was signed off with ``signoff run`` and
``--release`` inside ``make LEVEL=sfe3 signoff`` at commit ``f9dd095``
(the RTL, constraints and flow of ``baa60a0``): ``SIGNOFF PASS sfe3: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``.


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
     - the block's constraints for each mode. After release 1.2 the
       constraints came to read the core period from
       ``SFE_CORE_PERIOD_PS``, which ``make views`` sets in their first
       command (937.5 for ``sfe`` and ``sfe3``, 833.3 for ``sfe_1g2``), as
       in R33's and R32's views.
   * - ``east_pin_order.txt``
     - the east edge's pin order, which is the hasher's


Outline and orientation
-----------------------

The outline is 127.98 um by 255.96 um (32,757.8 um²), with the long edges
west and east (R33). It is the outline fixed at the RTL freeze. The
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
     - Span (R33)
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
each net repeats every 16.2 um. Counted from the block's origin in R33's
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
Sign-off's static analysis of run R33, at TT (0.7 V), gives the block's own
part, and the rest is left for the chip's grid down to the straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop (R33)
     - Worst point (R33)
     - Left for the levels above
   * - VDD
     - 1.40% (9.8 mV)
     - ``input4`` at (2.40 um, 255.15 um), the north-west corner
     - 1.60% (11.2 mV)
   * - VSS
     - 0.78% (5.5 mV)
     - ``clkbuf_1_0_0_core_clk`` at (63.40 um, 135.00 um), the middle of
       the block
     - 2.22% (15.5 mV)

Each instance draws 41.7 mW on the workload (R33), which is 60 mA at 0.7 V.
These drops rest on the memories' assumed power (see Estimates).


Clocks
------

``core_clk`` enters at the middle of the west edge on M6 and ``ring_clk`` on
the south edge on M5 at x = 73.93 um, between the ring's inputs and outputs.
Each feeds its own tree inside the block, and ``ring_clk`` reaches only the
ring node and its synchronizers in the south strip. Sign-off drives both
clock pins with a ``BUFx4_ASAP7_75t_R``, and they load 17.5 fF
(``core_clk``) and 13.1 fF (``ring_clk``) in R33's SS model.

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. Your clock tree must therefore treat
each block's clock pin as a sink whose registers lie one insertion delay
further on, and balance them against the partners' registers. The table
gives the insertion delay of R33 at each corner. The mean is taken over the
early and late arrivals together, as sign-off reports it. The range runs
from the earliest arrival with the early derate of 5% to the latest with
the late derate, over every register and memory clock pin. Both were read
from R33's final database and parasitics in one OpenROAD session for each
corner (``make integration-figures``).

.. list-table::
   :header-rows: 1

   * - Corner (R33)
     - ``core_clk`` mean
     - ``core_clk`` range
     - ``ring_clk`` mean
     - ``ring_clk`` range
   * - SS
     - 349.4 ps
     - 297.1 ps to 403.2 ps
     - 141.8 ps
     - 124.8 ps to 160.7 ps
   * - TT
     - 256.9 ps
     - 220.6 ps to 300.0 ps
     - 107.2 ps
     - 92.7 ps to 121.6 ps
   * - FF
     - 206.2 ps
     - 177.2 ps to 247.4 ps
     - 89.6 ps
     - 75.9 ps to 101.7 ps

The timing models carry the insertion delay as minimum and maximum clock
tree paths on the clock pins. For a rising edge these are 279.0 ps and
348.6 ps for ``core_clk`` and 105.9 ps and 127.0 ps for ``ring_clk`` at SS,
and 174.5 ps and 222.9 ps, and 71.5 ps and 88.2 ps, at FF (R33). The
flow's clock skew check reads 49.9 ps over the late arrivals of R33's
``core_clk`` tree at SS and 41.9 ps at FF, within its limit of 80 ps. The
repair stage puts the late clock arrivals of the 3,914 registers behind the
ports between 353.7 ps and 400.5 ps at SS, around their mean of 378.6 ps
(R33).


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
at the pin, and the ``core_clk`` hold figures of 169.7 ps to 253.7 ps at SS
reflect the same delay. Each figure is the worst over the group's bits and
both edges of the data (R33).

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
     - 125.0 ps
     - 207.0 ps
     - 61.7 ps
     - 122.9 ps
   * - ``west_data``
     - ``core_clk``
     - 100.9 ps
     - 253.7 ps
     - 39.7 ps
     - 153.8 ps
   * - ``east_wb_credit``
     - ``core_clk``
     - 45.2 ps
     - 198.2 ps
     - 14.5 ps
     - 129.3 ps
   * - ``east_leaf_credit``
     - ``core_clk``
     - 26.4 ps
     - 169.7 ps
     - -7.8 ps
     - 120.6 ps
   * - ``north_poly_ready``
     - ``core_clk``
     - -99.8 ps
     - 187.8 ps
     - -96.5 ps
     - 133.0 ps
   * - ``north_chal_valid``
     - ``core_clk``
     - -12.6 ps
     - 175.5 ps
     - -46.3 ps
     - 131.8 ps
   * - ``north_chal_data``
     - ``core_clk``
     - -87.0 ps
     - 214.2 ps
     - -91.2 ps
     - 151.1 ps
   * - ``scan_in[0:7]``
     - ``core_clk``
     - -114.6 ps
     - 199.7 ps
     - -108.2 ps
     - 149.3 ps
   * - ``ring_in_valid``
     - ``ring_clk``
     - 471.9 ps
     - -56.0 ps
     - 237.0 ps
     - -7.8 ps
   * - ``ring_in_data``
     - ``ring_clk``
     - 587.7 ps
     - 53.3 ps
     - 319.2 ps
     - 47.6 ps
   * - ``ring_node_id``
     - ``ring_clk``
     - 529.5 ps
     - -58.7 ps
     - 271.3 ps
     - -12.5 ps
   * - ``scan_in[8]``
     - ``ring_clk``
     - 10.5 ps
     - 27.3 ps
     - -14.4 ps
     - 38.5 ps

.. list-table:: Outputs, clock to output at 4 fF
   :header-rows: 1

   * - Outputs
     - Clock
     - Latest at SS
     - Earliest at FF
   * - ``west_credit``
     - ``core_clk``
     - 625.5 ps
     - 365.8 ps
   * - ``west_link_up``
     - ``core_clk``
     - 588.8 ps
     - 349.7 ps
   * - ``east_wb_valid``
     - ``core_clk``
     - 514.8 ps
     - 303.3 ps
   * - ``east_wb_data``
     - ``core_clk``
     - 481.0 ps
     - 241.5 ps
   * - ``east_leaf_valid``
     - ``core_clk``
     - 560.5 ps
     - 319.4 ps
   * - ``east_leaf_data``
     - ``core_clk``
     - 514.1 ps
     - 248.9 ps
   * - ``east_leaf_tag``
     - ``core_clk``
     - 445.1 ps
     - 246.5 ps
   * - ``east_link_up``
     - ``core_clk``
     - 536.4 ps
     - 321.1 ps
   * - ``north_poly_valid``
     - ``core_clk``
     - 567.6 ps
     - 322.9 ps
   * - ``north_poly_data``
     - ``core_clk``
     - 516.3 ps
     - 246.8 ps
   * - ``north_chal_ready``
     - ``core_clk``
     - 621.9 ps
     - 351.6 ps
   * - ``north_link_up``
     - ``core_clk``
     - 633.0 ps
     - 366.8 ps
   * - ``scan_out[0:7]``
     - ``core_clk``
     - 636.5 ps
     - 326.2 ps
   * - ``ring_out_valid``
     - ``ring_clk``
     - 256.8 ps
     - 150.9 ps
   * - ``ring_out_data``
     - ``ring_clk``
     - 359.5 ps
     - 152.2 ps
   * - ``scan_out[8]``
     - ``ring_clk``
     - 336.7 ps
     - 183.7 ps

Output transitions at 4 fF stay under 40 ps at SS. Input pins load at most
1.3 fF, except ``ring_in_data[51]`` (3.7 fF), whose first cell stands 16.5 um
from the pin (SS model, R33). The models describe the ``func`` mode only.
``scan_en`` has no arcs, because the functional constraints hold it at 0,
and the shift mode, at 100 MHz on both clocks, is given by its own
constraints. The outputs ``east_leaf_tag[37:39]`` have no arcs either. The
RTL sets the tag's top three bits to 0, and the block drives them from a
tie-low cell. The models also carry a setup arc from each reset to its clock
(-232.7 ps for ``core_rst_n`` and -70.9 ps for ``ring_rst_n`` at SS), which
stems from the maximum delay that the block's constraints put on the reset's
path to its synchronizer. Both resets are asynchronous, and you need not
time them against a clock.

The views check (``make check-views``, ``scripts/check_views.tcl``)
compares the arcs of both models with flat timing of the routed block and
passes an arc only when the two agree within 5.0 ps. In run R33 both models
pass, and the largest difference is 1.7 ps at SS and 0.9 ps at FF, both on
the clock-to-output arc of ``east_leaf_data[505]``.

Hold margins are thin: +5.7 ps at SS, on the input path from
``west_data[447]`` to ``u_ingress/buffer[1].data_q[447]``, which the models
carry, and +6.0 ps at FF, on the inner path from
``u_writeback/odd_data_q[132]`` to ``u_weight/u_mem/wd_in[4]`` (R33).
Those figures are the block's timed alone, with its clock entering at the
pin from a ``BUFx4_ASAP7_75t_R``. Timed flat in a chip, a block's inner
hold paths can read a few ps worse than alone, as the clock arrives at its
pin with another slew and the parasitics at its edge change. The models do
not carry these inner paths, so time at least one instance flat, with the
block's netlist and SPEF, at SS and FF, and keep the clock's transition at
the block's pin at or under that of a ``BUFx4_ASAP7_75t_R`` driving it. No
chip top exists in this project, so no such flat timing was run here.


Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each
enters its own domain through a two-flop synchronizer. Hold each low for at
least 4 cycles of its own clock, with both clocks running. No order between
them is required, and either may be applied alone, except at power-up. Then
assert both, keep ``core_rst_n`` low until ``ring_rst_n`` has been low for 4
``ring_clk`` cycles, release them in either order, and issue a start over the
ring only after
``core_rst_n`` has risen, because a start open during a core reset may be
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
seed 1, 9,146.4 ns), in ``func`` mode at TT, with activity from the final
netlist and the extracted parasitics. Glitches are not counted, because the
activity comes from a simulation without cell delays.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (R33)
   * - Clock network
     - 2.95 mW
   * - Registers
     - 5.16 mW
   * - Combinational logic
     - 13.27 mW
   * - Memories, of which 18.0 mW is the assumed 3 mW for each of six
     - 20.32 mW
   * - Total
     - 41.70 mW

Of the total, leakage is 0.99 mW. R33's workload used 381.4 nJ, and sixteen
instances at the same activity draw 667 mW.


The derivative sfe3
-------------------

``sfe3`` is the same engine with a pool of three multipliers, for a chip
that wants a full codeword pair and half a table pair every cycle. Its
ports, pin order, clocks, modes, budgets, drivers and loads are ``sfe``'s,
and so is everything in the sections above that is not listed here. It is
signed off with the ring node's status mend in run R32 (see the
introduction). ``make LEVEL=sfe3 views`` writes its views into
``build/sfe3/views``, and every view carries the name ``sfe3`` (``sfe3.lef``
with ``MACRO sfe3``, ``sfe3_ss.lib`` and ``sfe3_ff.lib`` with library
``sfe3_ss`` or ``sfe3_ff`` and cell ``sfe3``, ``sfe3.gds`` with top cell
``sfe3``, ``sfe3.v`` with module ``sfe3``, ``sfe3.spef``), so that both
blocks can stand in one library.

.. list-table::
   :header-rows: 1

   * - Item
     - ``sfe`` (R33)
     - ``sfe3`` (R32)
   * - Outline
     - 127.98 um x 255.96 um
     - 135.81 um x 271.62 um (36,888.7 um²)
   * - West pins, M4 and M6
     - y = 100.33 um to 253.84 um
     - y = 100.38 um to 269.46 um
   * - East pins, M4 and M6
     - y = 100.28 um to 253.88 um
     - y = 100.28 um to 269.53 um
   * - North pins, M5 and M7
     - x = 2.12 um to 125.87 um
     - x = 2.12 um to 133.69 um
   * - South pins, M5 and M7
     - x = 2.41 um to 125.58 um
     - x = 2.41 um to 133.39 um
   * - ``core_clk`` pin, west edge
     - M6, y = 127.95 um
     - M4, y = 135.80 um, between ``west_data[107]`` and ``west_data[108]``
   * - ``ring_clk`` pin, south edge
     - M5, x = 73.93 um
     - M5, x = 78.44 um, between ``ring_in_data[63]`` and ``ring_out_valid``
   * - Insertion delay of ``core_clk``, SS / TT / FF
     - see Clocks
     - 380.8 / 281.3 / 227.1 ps
   * - Power on the workload at TT
     - 41.70 mW (clock 2.95, registers 5.16, combinational 13.27, memories
       20.32), on the workload run without east holds
     - 43.08 mW (clock 3.51, registers 5.60, combinational 13.46, memories
       20.50), on the workload run without east holds
   * - Energy per folded codeword pair (power over rate times clock)
     - 58.6 pJ at 0.6667 pairs a cycle
     - 40.4 pJ at 1.0000 pairs a cycle
   * - IR drop, VDD / VSS
     - 1.40% / 0.78%
     - 1.68% / 2.91%, both worst at the north-west corner

The pins keep their tracks and their order, and the longer edges spread
them further apart. The M9 straps keep the 16.2 um pitch and width, but
``sfe3`` starts them with VDD: nine VDD straps centred at x = 4.59 um + k x
16.2 um (k from 0 to 8) and eight VSS straps at x = 12.69 um + k x 16.2 um
(k from 0 to 7), the reverse of ``sfe``'s nets (run record "Trial T10:
sfe3's IR drop at the north-west corner"). So place ``sfe3`` by its own
abstract, not by ``sfe``'s strap positions. The project's clock skew check
read 46.9 ps at SS and 48.1 ps at FF with the memories' clock pins in R32;
sign-off's skew over the registers is 45.4 ps in R32. The IR drop leaves
the chip only 0.09 points of the 3% budget on VSS, at the west end of the
top cell row (20.4 mV at the challenge's input buffer of
``north_chal_data[0]``, west of the first VSS strap): a chip grid that adds
more than 0.6 mV on VSS at that corner's straps breaks the budget. Both
power figures come from the same workload run, whose east partners never
hold a credit. The figures of the ``sfe3`` column were printed
by ``make LEVEL=sfe3 integration-figures`` on R32's build and sign-off
report, and those of the ``sfe`` column on R33's.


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


The speed grade sfe_1g2
-----------------------

``sfe_1g2`` is ``sfe`` closed at 833.3 ps for a fabric at 7.2 Gb/s per pin.
Its ports, pin order, budgets in picoseconds, latencies in cycles and rate
are ``sfe``'s, and its views will carry the name ``sfe_1g2``. Its outline
is fixed at its RTL freeze: 129.06 um by 258.12 um (33,313.0 um²), long
edges west and east, 1.08 um wider and 2.16 um taller than ``sfe``'s. It is
not released: it has not passed sign-off, so no other figure of this guide
applies to it.
