Hoopoe-SFE specification
========================

Hoopoe-SFE (top module and sign-off level ``sfe``) is the sumcheck and
code-folding engine of the proof accelerator. The chip carries sixteen of them,
one for each pair of HBM3 channels. Each engine folds the codeword of a
binary-field foldable code together with a multilinear table and its equality
weights, and in each round it computes the sumcheck polynomial from which the
transcript unit draws the next challenge. The engine is one flat ASAP7 hard
macro with six 256-word by 128-bit memories. It was planned at about 50,000
placed cells. Built with two multipliers, the smallest accepted pool, it
synthesizes to 60,680 cells and has 81,474 placed cells after routing, both
from run R12 and counted as sign-off counts them (without the memories, fill
and tap cells). Port, repair, hold and clock tree buffers make up the
difference, as run R6's record shows for that run in its section Cells added
after synthesis. Because the engine runs on the memory fabric's clock, the
operand streams need no clock crossing.

The ports and registers, with their timing and the outcome wherever requests
meet, are specified in the Hoopoe-SFE interface.


Field
-----

Every operand is an element of the 128-bit binary tower field. Level 0 is
GF(2), and level k+1 adjoins ``X_k`` to level k with ::

    X_k * X_k = X_(k-1) * X_k + 1,    X_(-1) = 1

Level 7 is the 128-bit field. An element of level k+1 is ``lo + hi * X_k``,
with ``lo`` in the lower half of its 2^(k+1) bits and ``hi`` in the upper half.
Bit n of an element is therefore the coefficient of the product of those
``X_j`` for which bit j of n is set, and ``X_k`` is the vector with only bit
2^k set. Addition is XOR.

A product at level k+1 follows from the defining relation::

    (a0 + a1 X_k)(b0 + b1 X_k)
        = (a0 b0 + a1 b1) + (a0 b1 + a1 b0 + a1 b1 X_(k-1)) X_k

The tower multiplier builds it from three products at level k (``a0 b0``,
``a1 b1`` and ``(a0 + a1)(b0 + b1)``) and recurses down to level 0.
Multiplication by ``X_(k-1)`` at level k takes no product, because it maps
``x0 + x1 X_(k-1)`` to ``x1 + (x0 + x1 X_(k-2)) X_(k-1)``. As checks,
``X_0 * X_0 = X_0 + 1`` (0x2 times 0x2 is 0x3) and ``X_6 * X_6 = X_5 X_6 + 1``
(bits 96 and 0 set). The reference model and the RTL must agree bit for bit.


Jobs and rounds
---------------

A job has a table ``f`` and its weights ``e`` of 2^m entries each, a codeword
``c`` of 2^(m+1) entries and a round count R, with 3 <= m <= 30 and
1 <= R <= m. It makes R+1 passes, rounds 0 to R. Round k folds with the
challenge ``r = r_(k-1)`` that the transcript unit returned for the polynomial
``g_(k-1)``.

.. list-table::
   :header-rows: 1

   * - Round
     - Input beats
     - Fold
     - Polynomial
     - East output
   * - 0
     - 2^m, table and weights only
     - none
     - ``g_0`` from pairs of the input table
     - none
   * - k, from 1 to R-1
     - 2^(m+1-k)
     - with ``r_(k-1)``
     - ``g_k`` from pairs of the folded table
     - one write-back beat per beat, one leaf per four beats
   * - R
     - 2^(m+1-R)
     - with ``r_(R-1)``
     - none
     - as above

Round k (k >= 1) folds codeword pair i, for i from 0 to 2^(m+1-k) - 1, and
table and weight pair j, for j from 0 to 2^(m-k) - 1::

    c'[i] = c[2i] + (t[i] + r)(c[2i] + c[2i+1])
    f'[j] = f[2j] + r (f[2j] + f[2j+1])
    e'[j] = e[2j] + r (e[2j] + e[2j+1])

The polynomial is given by its values at 0, 1 and infinity. Its sums run over
the adjacent pairs of the round's table, which is the input table in round 0
and the folded table from round 1 on::

    g(0)   = sum over j of f[2j] e[2j]
    g(1)   = sum over j of f[2j+1] e[2j+1]
    g(inf) = sum over j of (f[2j] + f[2j+1])(e[2j] + e[2j+1])

A job ends when the last write-back beat and the last leaf of round R have been
transferred.


Twiddle increments
------------------

The twiddle ``t[i]`` of round k is the XOR of that round's basis elements
``b_z`` over the set bits z of the pair index i, which has m+1-k bits. The
twiddle generator walks the positions in order and adds one increment a
cycle::

    t[0] = 0
    t[i+1] = t[i] + P_z,    z = number of trailing ones of i
    P_z = b_0 + b_1 + ... + b_z

Adding 1 to i clears its trailing ones and sets the bit above them, so ``P_z``
is exactly the change. The driver computes the increments and loads them before
start, and the basis store holds ``P`` rather than ``b``. Round k uses ``P_0``
to ``P_(m-k)``, which stand at basis words ``base_k + z``, where ``base_1 = 0``
and ``base_(k+1) = base_k + (m+1-k)``. A job therefore needs the sum of m+1-k
over its rounds 1 to R, which is at most 465 words (m = R = 30). Word a of the
512-word store is word a of ``u_basis_lo`` for a < 256 and word a-256 of
``u_basis_hi`` otherwise.


Streams
-------

One west beat carries one codeword pair and half a table pair, and the full
rate is one beat a cycle. Every element occupies a 128-bit lane, lane n being
bits [128n+127:128n]. In the table below, j is i/2 rounded down.

.. list-table::
   :header-rows: 1

   * - Stream
     - Width
     - Lanes
   * - West beat i, rounds 1 to R
     - 512
     - ``c[2i]``, ``c[2i+1]``, then ``f[2j]``, ``f[2j+1]`` for even i or
       ``e[2j]``, ``e[2j+1]`` for odd i
   * - West beat i, round 0
     - 512
     - lanes 0 and 1 carry nothing and are ignored, lanes 2 and 3 as above
   * - Write-back beat i
     - 256
     - ``c'[i]``, then ``f'[j]`` for even i or ``e'[j]`` for odd i
   * - Leaf l
     - 512
     - ``c'[4l]`` to ``c'[4l+3]``
   * - Leaf tag
     - 40
     - [39:32] round k, [31:0] leaf index l
   * - Round polynomial
     - 384
     - ``g(0)``, ``g(1)``, ``g(inf)``
   * - Challenge
     - 128
     - ``r_k``

Round 0 writes nothing back and sends no leaves. Round m folds the codeword
down to two elements and sends one leaf whose lanes 2 and 3 are zero.

Round k reads its input from the on-chip memories when k >= 2 and its input
table has at most 256 entries (2^(m+1-k) <= 256). Otherwise it reads the west
stream. A round writes its folded codeword, table and weights into those
memories when its folded table has at most 256 entries and k < R. With R = m
the last eight rounds run on chip, or all rounds from 2 on when m < 9. On-chip
rounds take no west beats, but they write back and send leaves like any other
round.


Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Operand ingress
     - ``sfe_ingress``
     - 4-entry operand buffer at the west edge, west credit return, ``stall_q``
   * - Twiddle generator
     - ``sfe_twiddle``
     - position counter, increment read from the basis store, ``t + r``
   * - Tower multiplier
     - ``sfe_tower_mul``
     - 128-bit Karatsuba tower multiplier, three pipeline stages
   * - Multiplier pool
     - ``sfe_mul_pool``
     - MULTIPLIERS instances of ``sfe_tower_mul`` with their operand
       registers and result routing
   * - Folds
     - ``sfe_fold``
     - pre-adds before the pool and post-adds after it, for the codeword and
       the table
   * - Round polynomial
     - ``sfe_round_poly``
     - folded-pair buffer, three 128-bit accumulators, north polynomial port
   * - Leaf packer
     - ``sfe_leaf_packer``
     - four-element leaf register, tag, leaf credits
   * - Write-back
     - ``sfe_writeback``
     - write-back register, write-back credits
   * - Round control
     - ``sfe_round_ctrl``
     - job and round state, on-chip addressing, challenge port, status,
       link-up outputs
   * - Ring node
     - ``sfe_ring_node``
     - ring packet decode, configuration registers, command and status
       crossing
   * - Wrappers
     - ``sfe_sram``, ``sfe_clock_gate``, ``sfe_sync``
     - memory macro, ICG cell, two-flop synchronizer

The tower multiplier takes its operands in cycle n and presents the product
combinationally in cycle n+2. Its two internal register ranks are the first
two stages, and the third is the consumer's register, which also takes the
post-add.


Multiplier pool
---------------

The pool size MULTIPLIERS is 3 as planned, and 2 is accepted. The ID register
reports the size that is built. At 3, M0 folds the codeword on each beat, and
M1 folds the table pair on even beats and the weight pair on odd beats. The
engine then folds one codeword pair and half a table pair each cycle. The
polynomial products wait in one register for each kind (``f[2j] e[2j]``,
``f[2j+1] e[2j+1]`` and the product of the sums) and go to whichever
multipliers are free, M2 first, so M2 takes nearly all of them in a folding
round. Because round 0 folds nothing, the three products that each pair of
its beats needs are spread over the multipliers.

At 2 the multipliers run a frame of six cycles that carries four beats, one
leaf. In each frame M0 does the four codeword folds and M1 the four table
folds, and the polynomial products take the multipliers that are free. Frames
start on leaf boundaries. The ingress paces its credits by frame so that a
frame's four beats arrive together and never queue, because a queued beat
breaks the leaf bound. The rate is then four pairs in six cycles. Round 0 runs
at one beat a cycle at either size.

The latency bounds hold at the size that is built. The project's regression
also builds the design and its testbench at MULTIPLIERS = 2.


Pipeline and latency
--------------------

The table counts cycles from the acceptance of a beat at the west port, at
MULTIPLIERS = 3 and without stalls.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Codeword path
     - Table path
   * - 0
     - beat accepted, buffer read, pre-add and ``t + r`` into M0's operand
       registers
     - beat accepted, buffer read, pre-add into M1's operand registers
   * - 1
     - M0 stage 1 from its operand registers
     - M1 stage 1 from its operand registers
   * - 2, 3
     - M0 stages 2 and 3, post-add into the write-back register
     - M1 stages 2 and 3, post-add into the folded-pair buffer
   * - 4
     - ``c'[i]`` valid on the write-back port
     - folded element ready for the polynomial
   * - 7
     - leaf l valid, counted from beat 4l
     -

A write-back beat is valid 4 cycles after its beat was accepted. The
leaf waits for ``c'[4l+3]``, whose beat came three cycles after beat 4l. The
leaf is therefore valid 7 cycles after beat 4l. The last beat of a round is a
weight pair, and two of the round's last three products need its folded
element. M0 and M1 help at the end of a round, so these two issue together in
cycle 5, one cycle after the folded element is ready. They leave the
multipliers in cycle 7, the accumulator holds the final sum in cycle 8, and
the output register presents it in cycle 9. Round 0 has no fold, so its
polynomial is valid 7 cycles after the round's last beat at MULTIPLIERS = 2
and 6 cycles at 3.

The bounds are 8 cycles from an accepted beat to the east ports and 10 cycles
from a round's last beat to its polynomial. They leave room for three
multiplier stages and one register each for ingress, accumulation and output,
so deeper pipelining is not an option.

At MULTIPLIERS = 2 each beat enters its multiplier in the cycle after its
acceptance, as at 3, and the write-back and leaf latencies are the same. A
frame's products wait for their folded elements and may issue in the free
cycles of the next frame. The last frame of a round has no next frame. Its
remaining products issue on both multipliers as at 3, and the polynomial comes
in the same cycle as at 3.


Memories and on-chip rounds
---------------------------

All six memories are ``fakeram_256x128`` macros of the ASAP7 platform. Each is
single port with 256 words of 128 bits, returns read data one cycle after the
address, and measures 16.72 um by 84 um with all signal pins on one long edge
on M4. Only a typical Liberty view exists, and the memory timing figures in
this document are therefore estimates.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
   * - ``u_basis_lo``, ``u_basis_hi``
     - twiddle increments, one 512-word store, written over the ring while
       the engine is idle
   * - ``u_code_even``, ``u_code_odd``
     - codeword of the on-chip rounds, ``c[n]`` in word n/2 (rounded down)
       of the memory of n's parity
   * - ``u_table``, ``u_weight``
     - ``f[n]`` in word n of ``u_table``, ``e[n]`` in word n of ``u_weight``

On-chip rounds fold in place. One cycle reads codeword pair i from word i of
both codeword memories. Because a single-port memory cannot read and write in
one cycle, an on-chip round of 2J beats runs in frames of three cycles that
carry two beats. Frame j, counted from 0, runs these steps:

1. Read codeword pair 2j, ``f[2j]`` and ``e[2j]``, and issue beat 2j-2.
2. Read codeword pair 2j+1, ``f[2j+1]`` and ``e[2j+1]``, and issue beat
   2j-1.
3. Write the results of frame j-2, which are ``c'[2q]`` and ``c'[2q+1]`` to
   word q of the codeword memories and ``f'[q]`` and ``e'[q]`` to word q of
   the table and weight memories, with q = j-2.

The reads of a frame are held to form its two beats, which issue in the next
frame. A beat is written back 4 cycles after its issue, so without freezes
write-back beats 2j and 2j+1 go out 9 + 3j and 10 + 3j cycles after the
challenge transfer. A round runs J+2 frames when it writes the memories and J+1 when it
does not, and its first read comes two cycles after the challenge transfer.
Every word written has already been read in that round. An on-chip round
takes two beats every three cycles at either pool size, and the throughput
target applies to the streamed rounds only. A streamed round that writes the memories stores
``c'[i]`` in word i/2 of the memory of i's parity and ``f'[j]`` or ``e'[j]`` in
word j, which puts the next round's input where the frame reads it.


Stall
-----

The pipeline advances in lockstep and stops as a whole. One register at the
west edge, ``stall_q``, decides for each cycle whether it moves. Logic
evaluated in cycle n sets ``stall_q`` for cycle n+1 when either of these
holds:

- the pipeline is due to take a beat in cycle n+1 and the ingress buffer will
  be empty in that cycle,
- a write-back or leaf result will be due in cycle n+1 and the credit count of
  its stream, after cycle n's changes, is zero.

In a cycle with ``stall_q`` high all clock gates of the pipeline are closed,
and no pipeline register sees the edge that ends the cycle. Each memory's clock
passes through a separate gate on ``stall_q``. A frozen memory therefore gets
no edge either, and its read data holds. A memory left clocked with its address
held would read the next word and lose the one on its output. The ingress
buffer keeps taking beats in a frozen cycle, because the fabric sends them
against credits that it already holds. East credit counts are computed a cycle
ahead, so that the registered stall is never one result late.

The stall path runs from one flop at the west edge to the enable pin of each
clock gate across the die, which gives it a full cycle less the gate's setup.
Copies of ``stall_q`` may stand side by side at the west edge to share the
fan-out. Its worst setup slack at the slow corner is reported with the
sign-off results.


Credits and link-up
-------------------

The ingress buffer has four entries because the west credit loop takes four
cycles at one beat a cycle. A credit pulsed in cycle c brings a beat in cycle
c+2 at the earliest, which is read from the buffer into the operand registers
in that cycle. Its entry is freed in c+3, when the multiplier starts, and the
entry's next credit goes out in c+4. Credits outstanding plus buffered beats
never exceed four. Beats therefore wait in the buffer no longer than the loop,
and the write-back latency holds.

The engine pulses no west credit in a cycle that is frozen for lack of an
east credit. A beat credited just before an east stall of two cycles would
otherwise arrive after the stall and wait in the buffer, which makes the leaf
latency 9 cycles and the polynomial latency 11. Holding the credit back costs
no rate.

Each streamed round gets exactly one credit for each of its beats, from the
job's start for round 0 and from the acceptance of its challenge for later
rounds. On-chip rounds get none. No beat of a round can then arrive before its
challenge is taken and wait in the buffer while the polynomial and the
challenge travel, which would break the east bound.

The three outputs ``west_link_up``, ``east_link_up`` and ``north_link_up`` tell
the fabric, the east partner and the transcript unit that the engine's end of
their link is alive. They are low during a core reset and for 8 core cycles
after it. The partners clear their credit and handshake state while the link
is low, and credits and handshakes move only while it is high. Without them a
core reset alone would leave the fabric holding eight credits for four
entries, the east partner would never repeat the credits that it gave, and
the transcript unit could hand the aborted job's pending challenge to the next
job. The exact rules are in the Hoopoe-SFE interface, sections West stream,
East streams, North handshakes and Link-up.


Challenge broadcast
-------------------

The challenge is captured in a register at the north edge when it is
transferred, and the transfer itself is registered there, because the north
inputs arrive late in the cycle. The round starts from the registered transfer
in the next cycle, which also loads a copy of the challenge into one register
beside each consumer, the twiddle adder (forming ``t + r`` for M0) and M1.
Because round k+1 needs ``r_k``, rounds do not overlap, and the copies load
while the pipeline is empty. The broadcast wire therefore has a full cycle from
the north edge to the far consumer. Its worst setup slack at the slow corner is
reported with the stall's.


Clocks and modes
----------------

``core_clk`` clocks everything but the ring node. ``ring_clk`` clocks the ring
node and is asynchronous to ``core_clk``. Only the commands (start and
increment write) and the status snapshot cross between them, through
two-flop synchronizers.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``core_clk`` period
     - ``ring_clk`` period
   * - ``func``
     - 0
     - 937.5 ps (``sfe_1g2``: 833.3 ps)
     - 10 ns
   * - ``shift``
     - 1
     - 10 ns
     - 10 ns

Every flop is scanned, on eight chains on ``core_clk`` and one (chain 8) on
``ring_clk``. The chains are stitched after synthesis, and in the RTL
``scan_in`` is unused and ``scan_out`` is 0. ``scan_en`` also drives the test
enable of each clock gate, which opens them all during shift. Because the ASAP7
scan flop has no asynchronous reset, each domain's reset is synchronized in
that domain and applied synchronously, and both clocks must run while a reset
is low. Timing is closed at the slow corner (SS, 0.63 V, 100 C) with OCV, and
hold also at the fast corner, with a clock uncertainty of 28 ps for setup and 8
ps for hold.


Speed grade ``sfe_1g2``
~~~~~~~~~~~~~~~~~~~~~~~

A fabric at 7.2 Gb/s per pin runs at 1.2 GHz, and the engine then runs at
the fabric's clock, since its streams have no crossing. The speed grade
``sfe_1g2`` is the pool of two with ``core_clk`` at 833.3 ps in ``func``. It is
a sign-off level of its own beside ``sfe`` and ``sfe3``, built from the same
RTL with the define ``SFE_SPEED_GRADE_1G2``, which only its design description
and flow set.

Everything that a user of the block sees stays as at ``sfe``: the ports, the
stage count and the latencies in cycles (write-back 4, leaf 7, polynomial 9),
the bounds of 8 and 10 cycles, the rate of four pairs in six cycles, the port
budgets in picoseconds (west 375, east 420, north 515), the ring and scan
clocks and the uncertainties. The block therefore gives up the whole
104.2 ps inside its cycles. The define changes four rules, none of them
visible at a port:

.. list-table::
   :header-rows: 1

   * - Unit
     - ``sfe`` and ``sfe3``
     - ``sfe_1g2``
   * - Twiddle generator
     - reads one increment ahead, and ``t + r`` takes the memory's read data
     - reads two increments ahead, the prime load reading the base's
       increment, and registers the older one, so that ``t + r`` starts from
       flops
   * - Ingress buffer
     - an entry's gate opens on a beat at the port
     - the entry under the write pointer is written in every cycle in which
       a beat is outstanding, whether it comes or not, so that the port's
       valid stays off the gate's enable. A beat arrives only on a credit,
       which holds that entry free.
   * - Beat select
     - 8 copies of 64 beat bits each
     - 16 copies of 32 beat bits each
   * - East credits
     - the credit enters the stall logic with the counts
     - each credit passes one gate of its own, and the east stalls meet the
       buffer's in the last gate before the stall copies

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each passes
through a two-flop ``sfe_sync`` on its domain's clock, and the domain is in
reset while the synchronized copy is low. The copy follows the input two clock
edges later, or three when the change falls within the first flop's setup and
hold window. Either reset alone leaves the other domain working, and no port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n`` alone
     - the job, the pipeline, the ingress buffer, the credit counts and the
       core's status, and it holds the link-up outputs low
     - the ring node's registers and the memories' contents, but a command
       open during the reset may be cancelled
   * - ``ring_rst_n`` alone
     - the ring node's registers, sticky bits, status snapshot,
       ``start_pending`` and any open request, and it drops the packets that
       arrive in reset
     - the core, which runs its job on

A core reset leaves the increments in the basis store, but an increment write
that was open during the reset may or may not have been written, so the
driver reloads that word. The contents of the on-chip memories are of no use
after an aborted job, and the next job writes them before it reads them.

Each reset must be held low for at least 4 cycles of its own clock. The
reasoning is the same for both domains. Four cycles of low input span at least
four rising edges. The first may fall inside the synchronizer's setup and hold
window, so at least three sample the input cleanly, and the synchronized reset
is then asserted for at least three consecutive edges. In the core domain the
first of these edges clears ``stall_q`` and the other registers on the ungated
clock, which are the ingress buffer's pointers, the credit counts, the link-up
counter and the core's side of both handshakes (the command acknowledge and the
snapshot request). Each clock gate latches its enable while the clock is low,
so all gates are open for the second edge, which clears the registers behind
them (the pipeline's valid flags and the round state). The third edge is
margin. The ring node has no clock gates. Its first edge already clears the
request, the snapshot acknowledge, the registers and the sticky bits, which
leaves two edges of margin. Pipeline data registers carry no reset, because a
cleared valid flag qualifies each of them. The command and snapshot handshakes
need no extra length. The core looks at the command request only once its
link-up outputs are high, when its synchronizer shows the request as it
stands, and the snapshot loop recovers from any state of its two flags.
After a ring reset the ring node only acknowledges the first snapshot to
arrive, because the core may have captured it before or during the reset.

At power-up the ring node's flops hold arbitrary values until its reset takes
effect, and together with a packet from the upstream node they can form a
command that a core already out of reset would run. The core must therefore
stay in reset until ``ring_rst_n`` has been low for 4 ``ring_clk`` cycles. The
ring node's request is then low and its registers hold their reset values, so
the first request that the core sees was issued by the ring node. The two
resets can then be released in either order. The
Hoopoe-SFE interface gives the outcome for open commands in its section Resets
and open commands.


Floorplan
---------

The outline follows from a utilization of 53% and is fixed at RTL freeze. The
frozen RTL at two multipliers synthesized to 60,319 cells with 8,691.7 um² of
cell area, and the six memories take 6 x 16.72 um x 84 um = 8,426.9 um². At
53% of the core these give the outline below, with 0.54 um from the die edge
to the core on each side and the height rounded to whole cell rows. The one
change after the freeze (the challenge capture) raised the cells to 60,680
with 8,721.0 um², which the same outline holds at 53.02%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 127.98 um x 255.96 um (32,757.9 um²)
   * - Core
     - 126.90 um x 254.88 um (32,344.3 um²)
   * - Cells and memories at the floorplan
     - 17,118.6 um², 52.93% of the core (17,147.9 um², 53.02%, after the
       change)

The derivative ``sfe3`` has its own outline, fixed at its RTL freeze. Its RTL
is that of ``sfe`` with ``SFE_MULTIPLIERS`` set to 3, and it synthesized to
76,863 cells with 10,918.2 um² of cell area. With the same memories, margin
and aspect ratio this gives the outline below, about 6% wider than ``sfe``'s,
and the channels between the memory pairs widen from 6.70 um to 9.31 um.

.. list-table::
   :header-rows: 1

   * - Item
     - ``sfe3``
   * - Die
     - 135.81 um x 271.62 um (36,888.7 um²)
   * - Core
     - 134.73 um x 270.54 um (36,449.9 um²)
   * - Cells and memories at the floorplan
     - 19,345.1 um², 53.07% of the core

The speed grade ``sfe_1g2`` has its own outline, fixed at its RTL freeze
(the RTL of commit ``2966fb3`` under ``SFE_SPEED_GRADE_1G2``, unchanged since).
It synthesized to 63,748 cells with 9,025.5 um² of cell area, 3.5% more than
``sfe``'s 8,721.0 um², from the four rules of the section Speed grade
``sfe_1g2``. With the same memories, margin and aspect ratio this gives:

.. list-table::
   :header-rows: 1

   * - Item
     - ``sfe_1g2``
   * - Die
     - 129.06 um x 258.12 um (33,313.0 um²)
   * - Core
     - 127.98 um x 257.04 um (32,896.0 um²)
   * - Cells and memories at the floorplan
     - 17,452.4 um², 53.05% of the core

The table of channel widths below was drawn up for the first estimate of a
130 um wide outline. The floorplan script sizes the channels from the same
rule at the frozen width.

The memories stand side by side in one row across the south end, in the order
``u_basis_lo``, ``u_basis_hi``, ``u_code_even``, ``u_code_odd``, ``u_table``,
``u_weight`` from west to east. The two memories of each pair are mirrored so
that their pin edges face one channel between them. A channel holds the pin
access of two memories and the hold buffers that each memory input needs
(about 50 ps at each corner, for 138 inputs per memory). The width is shared
out as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Width (um)
     - Total (um)
   * - Memory
     - 6
     - 16.72
     - 100.32
   * - Pin channel between the two memories of a pair
     - 3
     - 8.0
     - 24.0
   * - Space at a memory's back edge (die edges and between pairs)
     - 4
     - 1.4
     - 5.6
   * - Outline width
     -
     -
     - 129.9

From south to north, a strip of about 15 um holds the ring node, the
synchronizers and the south pins, the memory row takes 84 um, and the
datapath has the remaining 161 um. Memory wires leave the channels north on
M5 and M7, which pass over the macros (their obstructions stop at M4). The
datapath region of 130 um by 161 um (about 20,900 um²) holds nearly all the
standard cells at about 45% density, which leaves room for the wide XOR trees
of the multipliers.

Above the row the data flows west to east. The ingress buffer lines the west
edge, the write-back and leaf registers line the east edge, and the
multipliers lie between them. M0 is lowest, beside the twiddle generator and
the codeword memories, and M1 is above it. At three multipliers, M2 with the
accumulators is next to the north edge.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Pins
     - Layers
     - Span
     - Tracks on the span
   * - West
     - ``core_clk`` and the operand stream
     - 516
     - M4, M6
     - 161 um (datapath)
     - 3,354 + 2,515
   * - East
     - write-back and leaf streams
     - 813
     - M4, M6
     - 161 um (datapath)
     - 3,354 + 2,515
   * - North
     - polynomial, challenge, ``north_link_up``
     - 517
     - M5, M7
     - 130 um
     - 2,708 + 2,031
   * - South
     - ring, resets, node id, scan
     - 156
     - M5, M7
     - 130 um
     - 2,708 + 2,031

The track counts use the ASAP7 pitches of 48 nm on M4 and M5 and 64 nm on M6
and M7. The east edge, the fullest, uses 14% of its tracks. The west pins
carry the codeword lanes (``west_data[255:0]``) in the lower half of their
span and the table lanes in the upper half, next to M0 and M1. The east pins
follow the hasher's pin order, which the project writes and the floorplan
script reads.

Signals route on M2 to M7. The power grid has M1 and M2 rails along the cell
rows, straps on M8 and M9 and stacked vias between them. M5 straps over each
memory reach its M4 supply pins. M9 straps stand at most 20 um apart, and the
static IR analysis, with 3 mW for each memory, must hold each rail within 3%.


Clocking
--------

``core_clk`` enters at the middle of the west edge. Clock gates stand with the
registers that they gate, and the memories' clock pins, each behind a separate
gate, hang on the register tree. The skew of the tree must stay within 80 ps.
``ring_clk`` enters on the south edge and reaches only the ring node and its
synchronizers in the south strip. Standard cells may use SLVT for at most 25%
of their count, and LVT without limit.


Measured figures
----------------

The sustained workload run of the testbench prints the figures below, which
the sign-off goals read.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
     - Target
   * - ``FIGURE multipliers N``
     - MULTIPLIERS, read from the ID register over the ring
     - 2 or 3
   * - ``FIGURE pairs_per_cycle X``
     - P / C over the streamed rounds among rounds 1 to R (see below)
     - X * 3 / MULTIPLIERS from 0.99 to 1.0005
   * - ``FIGURE east_latency_cycles N``
     - worst cycles from an accepted beat to its write-back and from beat 4l
       to leaf l, over beats with no disturbed cycle in between
     - within the east bound
   * - ``FIGURE north_latency_cycles N``
     - worst cycles from a streamed round's last accepted beat to its
       polynomial valid, with no disturbed cycle in between
     - within the north bound

P is the number of beats accepted in those rounds. C is the number of cycles
in the spans of those rounds, minus the held-back cycles among them. A round's
span runs from its first accepted beat to its last, both included, and at
MULTIPLIERS = 2 on to the sixth cycle of its last frame that is not held back,
counted from the frame's first beat, because the pool is still folding that
frame after the last beat. A cycle is held back when the fabric holds at
least one unused credit and sends no beat. The fabric holds a credit from the
second cycle after its pulse, the first in which it may send a beat against
it.

The workload run has random fabric stalls, and its east partners never hold
a credit; the runs that check freezes and latencies hold east credits at
random. The rule leaves freezes for lack of an east credit out because it
cannot count them from the ports: a beat that arrives in a frozen cycle waits
in the ingress buffer, so a later cycle in which the fabric holds back may
cost the engine nothing, and at the end of a round the engine takes the
waiting beats after the last one has arrived, outside the span. The workload
run therefore fails when any cycle of a span is, or may be, frozen for lack of
an east credit: a cycle in which a write-back beat or a leaf may be due under
the rules of the Hoopoe-SFE interface, section Due results, while its stream
holds no credit (credits pulsed minus transfers, as the east partner counts
them). Without such a freeze the engine stops only for lack of a beat, and
then the held-back cycles of a span are the cycles that it loses, so X is
exact. The testbench cannot see the engine's stall; a copy of it that also
reads the stall (the project's rate probe) finds the held-back cycles and
the stalled cycles the same in every cycle of every span, at workload seeds
1 to 200 at both pool sizes.

The pool's capacity is MULTIPLIERS / 3 pairs a cycle, the rate of an engine
that is never held back. At MULTIPLIERS = 3 it takes one beat a cycle. At
MULTIPLIERS = 2 it takes four beats in each frame of six cycles, and every
frame, the last included, spans its six cycles. An exact count is therefore at
most 1 after the scaling, and the limit of 1.0005 allows for the printed
rounding. The workload run fails when X * 3 / MULTIPLIERS lies outside 0.99
to 1.0005.

Latency samples use a wider rule of their own. A cycle is disturbed when the
fabric holds at least one unused credit and sends no beat, or when either east
credit count is zero, whether or not a result is due. A latency sample is
dropped when any cycle from its beat to its result is disturbed.
