Trials T5 to T9: the first placement and tree of sfe3
=====================================================

These trials took the derivative ``sfe3`` (three multipliers) through
placement and the clock tree at eight threads, at commit ``309d628`` for
placement and with the tree stage's timing fix of ``101007a`` for every
figure after the tree. They decided the derivative's RTL freeze, its outline
and two settings of its flow.

First placement and tree (T5)
-----------------------------

Synthesis gave 76,863 cells with 10,918.2 um² of cell area, and the
floorplan script sized the outline at 135.81 um x 271.62 um (53.07%), with
channels of 9.31 um between the memory pairs. Placement gave 80,592 cells
without taps, 12,289.3 um², 21.5% SLVT. Multiplier 0 lies lowest, multiplier
1 above it on the east side and multiplier 2 at the north-west, beside the
accumulators (``t5_sfe3_placement.png``)::

    multiplier 0          15186 cells at   87.4  145.4 um
    multiplier 1          15186 cells at  101.7  216.8 um
    multiplier 2          15186 cells at   35.8  238.5 um
    u_round_poly           7892 cells at   64.2  221.5 um
    u_ring_node            1520 cells at   43.4   31.0 um
    Corner slow: worst setup slack 3.2 ps, total negative setup slack 0.0 ps over 0 endpoints, worst hold slack 29.2 ps

The stall and the clock gate enables were judged on the tree, read again
with propagated clocks and the tree's wires (``CHECK_TREE``). The stall copy
is clocked at 435.7 ps and the gate of multiplier 1's operands at 246.0 ps,
so the gated branch below the gate costs the enable path 190 ps. Release
1.1's tree of ``sfe``, read the same way, gave nearly the same figures, and
it closed at +56.6 and +42.2 ps after routing and repair:

.. list-table::
   :header-rows: 1

   * - Path at SS, after the tree
     - ``sfe`` (R15's tree)
     - ``sfe3`` (T5)
     - ``sfe3`` with gates delayed (T6)
   * - Stall to clock gate enables
     - +35.4 ps
     - +26.1 ps
     - +51.7 ps
   * - Any path through clock gate enables
     - +4.0 ps
     - +7.6 ps
     - +7.7 ps
   * - Setup WNS, tree stage
     - -1.5 ps
     - +1.6 ps
     - -0.1 ps
   * - Hold WNS at FF, tree stage
     - +5.8 ps
     - +6.3 ps
     - +6.0 ps

The worst paths after the tree start at the east credit inputs and end at
the east valid registers (+4.1 and +5.4 ps), or run from round control to
the operand gates. None needed a register at the east edge or a second stall
stage, so the RTL was frozen as release 1.1's with the pool size set to 3,
and the outline was fixed at the size above.

Clock gates delayed above the gate (T6, T9)
-------------------------------------------

The tree stage balances each branch below a clock gate, so a gate whose
branches are all early keeps its early clock and the buffers go below it.
T6 chained three fifths of the smallest gap under each such gate at its
clock input before the branches were balanced. It delayed 10 of 43 gates
with 22 buffers, among them the operand gate of multiplier 2 and the six
memories' gates, and the stall to the enables read 25.6 ps more. The worst
enable path, to multiplier 0's operand gate, has one branch near the target
and gained nothing. Run R17 was built with this step, and its memories came
out up to 57 ps late after routing, which broke the project's clock skew
check (``r17_sfe3.rst``).

T9 left the memories' gates out. The step then delayed four gates by one
buffer each, and the tree's figures were T5's to 0.1 ps: the stall to the
enables +26.1 ps, any path through them +7.6 ps, setup WNS +1.5 ps, hold at
FF +6.3 ps. So T6's gain had come from the memories' gates, whose delay
lowered the balancing target from 428.7 to 421.4 ps and with it the stall
copy's clock, not from clocking the register gates later. The step was
taken out of the flow, and ``sfe3``'s tree is built as ``sfe``'s.

A fence over the ring clock's cells (T7, T8)
---------------------------------------------

The fence held the 235 registers that ``ring_clk`` clocks and the 1,093 gates
of the ring node that feed them in the strip below the memories. With the
fence in global placement (T7), the placer's timing-driven repair stopped
with ``RSZ-2008`` (buffering pin ``input201/Y``: wire step options empty).
With the fenced cells moved into the strip after global placement and
legalized there (T8), the ring node had 1,326 of its 1,510 cells in the strip
(1,138 in T5), 127 beside the memories (264) and 57 above them (118), at the
same slack. But the legalizer keeps every cell that is not in the fence out
of its region: the strip held no other cell, where T5 had 171 port and repair
buffers and 734 cells of the twiddle generator and the write-back there, and
those were pushed into the channels (``t8_sfe3_ring_fence.png``). The ring
inputs' port buffers, the ring clock's tree and any later repair buffer on a
ring net would stand above the row, so the fence was not taken.
