Hoopoe-SFE interface
====================

You reach ``sfe`` through four groups of ports (operands on the west edge,
results on the east edge, the transcript unit on the north edge, and the
register ring, resets and scan on the south edge) and through eleven
registers on the ring. The beat formats and the arithmetic are in the
Hoopoe-SFE specification. A cycle is a cycle of ``core_clk`` unless it is
called a ring cycle.


Ports
-----

The budget is the delay outside the block, relative to the launching or
capturing clock edge, in ``func`` mode. The block keeps what remains of the
period after the budget and the setup uncertainty, for example 394.5 ps for a
north port. In ``shift`` mode all ports have half of the shift period,
and in ``func`` mode the scan ports have half of the core period. Data buses
have no reset value and are defined only in a cycle in which their valid is
high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Reset
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - clock
     -
     - core clock
   * - ``west_valid``
     - in
     - 1
     - ``core_clk``
     - 375 ps
     -
     - a beat is on ``west_data``
   * - ``west_data``
     - in
     - 512
     - ``core_clk``
     - 375 ps
     -
     - operand beat
   * - ``west_credit``
     - out
     - 1
     - ``core_clk``
     - 375 ps
     - 0
     - one pulse per credit
   * - ``west_link_up``
     - out
     - 1
     - ``core_clk``
     - 375 ps
     - 0
     - the engine's end of the west link is up
   * - ``east_wb_valid``
     - out
     - 1
     - ``core_clk``
     - 420 ps
     - 0
     - a write-back beat is on ``east_wb_data``
   * - ``east_wb_data``
     - out
     - 256
     - ``core_clk``
     - 420 ps
     - none
     - write-back beat
   * - ``east_wb_credit``
     - in
     - 1
     - ``core_clk``
     - 420 ps
     -
     - one pulse per write-back credit
   * - ``east_leaf_valid``
     - out
     - 1
     - ``core_clk``
     - 420 ps
     - 0
     - a leaf is on ``east_leaf_data`` and ``east_leaf_tag``
   * - ``east_leaf_data``
     - out
     - 512
     - ``core_clk``
     - 420 ps
     - none
     - leaf
   * - ``east_leaf_tag``
     - out
     - 40
     - ``core_clk``
     - 420 ps
     - none
     - leaf tag (round, leaf index)
   * - ``east_leaf_credit``
     - in
     - 1
     - ``core_clk``
     - 420 ps
     -
     - one pulse per leaf credit
   * - ``east_link_up``
     - out
     - 1
     - ``core_clk``
     - 420 ps
     - 0
     - the engine's end of the east links is up
   * - ``north_poly_valid``
     - out
     - 1
     - ``core_clk``
     - 515 ps
     - 0
     - a round polynomial is on ``north_poly_data``
   * - ``north_poly_data``
     - out
     - 384
     - ``core_clk``
     - 515 ps
     - none
     - round polynomial
   * - ``north_poly_ready``
     - in
     - 1
     - ``core_clk``
     - 515 ps
     -
     - the transcript unit takes the polynomial
   * - ``north_chal_valid``
     - in
     - 1
     - ``core_clk``
     - 515 ps
     -
     - a challenge is on ``north_chal_data``
   * - ``north_chal_data``
     - in
     - 128
     - ``core_clk``
     - 515 ps
     -
     - challenge
   * - ``north_chal_ready``
     - out
     - 1
     - ``core_clk``
     - 515 ps
     - 0
     - the engine takes a challenge
   * - ``north_link_up``
     - out
     - 1
     - ``core_clk``
     - 515 ps
     - 0
     - the engine's end of the north link is up
   * - ``ring_clk``
     - in
     - 1
     -
     - clock
     -
     - ring clock, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - 5 ns
     -
     - ring node reset, active low
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - to its synchronizer only
     -
     - core reset, active low
   * - ``ring_node_id``
     - in
     - 4
     - static
     - 5 ns
     -
     - this node's ring address, strapped
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 5 ns
     -
     - a packet is on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 64
     - ``ring_clk``
     - 5 ns
     -
     - ring packet in
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 5 ns
     - 0
     - a packet is on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 64
     - ``ring_clk``
     - 5 ns
     - none
     - ring packet out
   * - ``scan_en``
     - in
     - 1
     -
     - see above
     -
     - 1 in ``shift`` mode, 0 in ``func`` mode
   * - ``scan_in``
     - in
     - 9
     - chain's clock
     - see above
     -
     - chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 9
     - chain's clock
     - see above
     - 0 in the RTL
     - chain outputs, chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``

The ring budget of 5 ns is half of the ring period, in both modes.


West stream
-----------

The fabric sends a beat by holding ``west_valid`` high for one cycle with the
beat on ``west_data``. The engine accepts each beat that arrives while
``west_link_up`` is high. The fabric sends at most one beat a cycle, and only
against a credit that it holds. A beat sent without a credit is a fault of
the fabric, after which the engine's behaviour is not defined.

The engine grants a credit by holding ``west_credit`` high for one cycle, at
most one a cycle. A beat sent against a credit pulsed in cycle c arrives in
cycle c+2 at the earliest. Later is allowed and counts as a fabric stall. The
engine's 4-entry ingress buffer is sized for this turnaround of 2 cycles.
Credits outstanding (pulsed, beat not yet arrived) plus buffered beats never
exceed 4. The engine frees a beat's entry in the cycle after the beat's
arrival at the earliest.

Each streamed round gets exactly one credit per beat, 2^m for round 0 and
2^(m+1-k) for round k. Round 0's first credit goes out two cycles after the
cycle in which the core accepts the start command. A later streamed round's
first credit goes out in the second cycle after its challenge is transferred,
because the engine registers the transfer before it starts the round (section
North handshakes). On-chip rounds get no credits. The
fabric sends each round's beats in order, beat 0 first, and the credits of a
round are used up before the next round's first credit is pulsed.

The first four credits of a round are pulsed in four consecutive cycles. At
MULTIPLIERS = 3 the engine then pulses a freed entry's credit in the cycle
after it frees the entry, until the round's credits are given. A steady stream
then runs at one beat a cycle.

At MULTIPLIERS = 2 the engine paces its credits by its frames of six cycles,
each of which folds the four beats of one leaf. The four credits of a leaf's
beats are due in slots 2 to 5 of the previous frame, so that the beats issue
in slots 0 to 3 of their own frame. The first credit of a group goes out no
earlier than the cycle after the last beat of the previous group arrived.
Without stalls the credits therefore come in groups of four consecutive
cycles, one group every six cycles.

At either size the engine pulses no west credit in a cycle that is frozen for
lack of an east credit (section East streams). The credit goes out in the next
cycle that is not frozen, so under stalls a group's credits can be split or
delayed.


East streams
------------

The write-back stream and the leaf stream work alike and independently. The
engine transfers a result by holding the stream's valid high for one cycle,
which uses one of that stream's credits. The partner grants a credit by
holding the stream's credit input high for one cycle. After ``east_link_up``
rises, the partner returns one pulse for each free entry of its buffer (1 to
16 entries), and later one each time it frees an entry. The engine counts up
to 16 credits per stream, and more is a fault of the partner.

A credit pulsed in cycle n can be used by a transfer in cycle n+1 at the
earliest, and a pulse and a transfer in one cycle leave the count unchanged.
A result that is due while its stream has no credit stalls the whole
pipeline. Both valids are low in every frozen cycle, and a result that waits
in its register goes out in the first cycle that is not frozen. Write-back
beats go out in beat order and leaves in leaf order, round by round, each
exactly once.


Due results
-----------

A write-back beat or a leaf is due from the first cycle in which it would go
out if its stream held a credit until the cycle in which it goes out. A cycle
in which a result is due while its stream holds no credit (pulses minus
transfers) is frozen, so ``west_credit`` is low in it. To check that rule at
the ports you must know when a result is due, and the ports show it only in
the cases given here, with these parameters.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``WRITEBACK_LATENCY``
     - 4
     - cycles from the arrival of beat i to write-back beat i
   * - ``LEAF_LATENCY``
     - 7
     - cycles from the arrival of beat 4l to leaf l
   * - ``FRAME_CYCLES``
     - 6
     - cycles of a frame at MULTIPLIERS = 2
   * - ``FRAME_BEATS``
     - 4
     - beats of a frame, those of one leaf
   * - ``FRAME_READY``
     - 3
     - at MULTIPLIERS = 2, cycles that are not frozen, counted from the cycle
       before the credit of beat 4l, before the engine can take beat 4l

A streamed result is due at its latency after the arrival of its beat (beat
4l for a leaf) when that beat did not wait in the ingress buffer and no cycle
from its arrival to the due cycle was frozen. Each frozen cycle in between and
each cycle of waiting makes it due one cycle later. Frozen cycles are not
shown at the ports, so you can only bound them.

- A cycle can be frozen for lack of an east credit only while a result of
  that stream can be due and the stream holds no credit. A streamed result
  can be due no sooner than its latency after its beat, which for a leaf is
  ``LEAF_LATENCY`` - 3 cycles after beat 4l+3. An on-chip result can be due
  at any time.
- A cycle can be frozen for lack of a beat only when no beat arrived in the
  cycle before it.

At MULTIPLIERS = 3 the engine takes a beat in every cycle that is not frozen.
Beat i did not wait when its arrival cycle cannot have been frozen for lack of
an east credit and either it is the round's first beat or beat i-1 arrived in
the cycle before it and did not wait. The result is then due at its latency
when the round's beats that follow beat i arrive one a cycle up to the due
cycle, as far as the round has them, and no cycle from the arrival of beat i
on can have been frozen for lack of an east credit.

At MULTIPLIERS = 2 the engine takes the ``FRAME_BEATS`` beats of a leaf in
consecutive cycles of a frame of ``FRAME_CYCLES`` cycles (section West
stream). If the credit of beat 4l is pulsed in cycle c, the engine can take
that beat after ``FRAME_READY`` cycles that are not frozen, counted from cycle
c-1. In that time only a cycle that follows a cycle without a beat can have
been frozen for the fabric, and only up to the arrival of beat 4l-1. Beat 4l
did not wait when, with those cycles counted as frozen, it arrived no earlier
than the engine could take it. The leaf and the write-back beats of its four
beats are then due at their latencies when the four beats arrive one a cycle
and no cycle from c-1 to the due cycle can have been frozen for lack of an
east credit.

The Hoopoe-SFE specification fixes the latencies and the two conditions for a
frozen cycle. It does not fix ``FRAME_READY``, which follows from the credit
pacing at MULTIPLIERS = 2 that this document gives from the design (section
West stream). A check built on ``FRAME_READY`` therefore holds the engine to
this document, not to the specification. The check is also one-sided,
because a cycle that the ports cannot show to be frozen is not checked.


North handshakes
----------------

The polynomial port is a valid and ready handshake. The engine raises
``north_poly_valid`` with ``g_k`` on ``north_poly_data`` and holds both until
a cycle in which ``north_poly_ready`` is high. That cycle is the transfer, and
``north_poly_valid`` is low in the next cycle. ``north_poly_ready`` may be
high before the valid (early) or come any number of cycles after it (late).

The challenge port is a valid and ready handshake too. The engine registers
each north transfer at the north edge before it acts on it, because the north
inputs arrive late in the cycle. ``north_chal_ready`` therefore rises in the
second cycle after ``g_k`` is transferred, and it stays high until a cycle in
which ``north_chal_valid`` is also high. That cycle is the transfer, and
``north_chal_ready`` is low from the next cycle. The challenge taken after
``g_k`` is ``r_k``. The transcript unit may raise ``north_chal_valid`` early,
and it must then hold the valid and the data until the transfer. The engine
offers no ready after round R-1's challenge is taken and none while idle, so
a challenge offered then is never taken.


Link-up
-------

``west_link_up``, ``east_link_up`` and ``north_link_up`` fall together when
the core enters reset and rise together 8 cycles after it leaves reset. The
exact edges are given in the section Reset timing. While a link is low, the
engine drives that side's valid, ready and credit outputs low and ignores that
side's valid and credit inputs. Credits and handshakes therefore move only
while their link is high.

The partners must follow these rules.

- When the fabric sees ``west_link_up`` low, it drops all credits that it
  holds and sends no beat until it receives a new credit.
- When the east partner sees ``east_link_up`` low, it clears its credit
  counts. After the link rises, it returns the credits of its free entries
  as described in the section East streams.
- When the transcript unit sees ``north_link_up`` low, it abandons any
  challenge that it is computing and withdraws any that it offers. It must
  lower ``north_chal_valid`` before ``north_link_up`` rises again, and it
  offers no challenge until it has taken ``g_0`` of a new job.


Ring packets
------------

A packet is one 64-bit word on ``ring_in_data`` in a ring cycle with
``ring_in_valid`` high. A packet can arrive in every ring cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [63:62]
     - kind
     - 0 write, 1 read request, 2 read response, 3 reserved
   * - [61:58]
     - node
     - ring address of the target node
   * - [57:56]
     - zero
     - sent as 0, ignored
   * - [55:48]
     - address
     - register address
   * - [47:32]
     - zero
     - sent as 0, ignored
   * - [31:0]
     - data
     - write data or read data

A packet is addressed to this node when its kind is 0 or 1 and its node field
equals ``ring_node_id``. Each packet leaves on ``ring_out`` one ring cycle
after it arrived, registered, as follows.

.. list-table::
   :header-rows: 1

   * - Packet
     - Leaves on ``ring_out``
   * - write addressed to this node
     - nothing, and ``ring_out_valid`` is low in that ring cycle
   * - read request addressed to this node
     - read response (kind 2) with the register's value in [31:0] and the
       other fields unchanged
   * - any other packet, kinds 2 and 3 included
     - the packet unchanged

A write takes effect at the end of the ring cycle in which it arrives. A read
returns the register's value in the ring cycle in which the request arrives,
so it sees all earlier writes and no update made at the end of that cycle.


Registers
---------

Registers are 32 bits wide, and bits without a field read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - read only
     - MULTIPLIERS
     - [3:0] MULTIPLIERS (2 or 3)
   * - 0x01
     - CONTROL
     - write only
     - 0
     - [0] start, writing 1 issues the start command
   * - 0x02
     - STATUS
     - read, write 1 to clear
     - 0x00000001
     - see the table below
   * - 0x03
     - ROUNDS
     - read and write
     - 0
     - [4:0] round count R
   * - 0x04
     - LOG_LENGTH
     - read and write
     - 0
     - [4:0] m, log2 of the table length
   * - 0x05
     - INC_ADDR
     - read and write
     - 0
     - [8:0] basis word address, advanced by one (511 wraps to 0) with each
       increment write (section Commands and status)
   * - 0x06 to 0x09
     - INC_DATA0 to INC_DATA3
     - read and write
     - 0
     - [31:0] bits [32n+31:32n] of the increment, for INC_DATAn
   * - 0x0A
     - INC_WRITE
     - write only
     - 0
     - any write issues the increment write command (INC_DATA to word
       INC_ADDR)

Reads of CONTROL and INC_WRITE return 0 and do not set error. The fields
marked snapshot in STATUS come from the core through the status snapshot
(section Commands and status).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - busy
     - the snapshot's core busy or ``start_pending`` is set, or no snapshot
       taken after the ring node's reset has arrived
   * - [1]
     - command open
     - a command's request is high or its synchronized acknowledge is high
   * - [2]
     - overrun
     - sticky, a packet was dropped by the rules below, cleared by writing 1
   * - [3]
     - error
     - sticky, a bad access or start, cleared by writing 1
   * - [4]
     - core link up
     - snapshot, the link-up outputs are high
   * - [5]
     - awaiting challenge
     - snapshot, ``g_k`` is valid or transferred and ``r_k`` is not yet taken
   * - [12:8]
     - round
     - snapshot, the round that the core is running, 0 while idle

The core is busy from the cycle in which it accepts a start until the job
ends or the core is reset. A write of STATUS clears bit 2 or 3 where it writes
1 and ignores the other bits.


Commands and status
-------------------

Only two commands cross from the ring node to the core, the start and the
increment write. Each crosses by a four-phase handshake. The ring node raises
its request, the core acts and raises its acknowledge, the ring node lowers
the request on seeing the acknowledge, and the core lowers the acknowledge on
seeing the request low. The command's kind and data (m and R for a start, the
address and the 128-bit increment for an increment write) are held steady
while the request or the acknowledge is high. The ring node issues a command
only when its request and the synchronized acknowledge are both low. INC_ADDR
advances when the ring node sees the acknowledge of an increment write, so it
has advanced by the time STATUS shows command open low. Once the link-up
outputs are high, the core acts on a command within 3 cycles after the end of
its packet's ring cycle, command open reads 0 within 10 ring cycles of the
packet, and ``start_pending`` clears within 16 ring cycles of a start packet.

The core also checks both commands itself. It executes an increment write only
while it is idle and a start only in its idle state, and it acknowledges a
command that fails this check without executing it.

A write addressed to this node is checked in this order, and the first rule
that applies decides it.

1. A write to an unknown address (0x0B and above) or to ID is ignored and
   sets error.
2. While a command is open, a write to CONTROL, ROUNDS, LOG_LENGTH, INC_ADDR,
   INC_DATA0 to INC_DATA3 or INC_WRITE is dropped and sets overrun.
3. While STATUS shows busy, a start (CONTROL with bit 0 set) or an increment
   write is dropped and sets overrun.
4. A start with m outside 3 to 30 or R outside 1 to m is not issued and sets
   error.
5. Otherwise the write takes effect, and a write of CONTROL with bit 0 clear
   does nothing.

A read of an unknown address returns 0 and sets error. Writes of STATUS and
every read are served while a command is open. A start carries m and R as
LOG_LENGTH and ROUNDS hold them when it is issued.

``start_pending`` is set when a start is issued. It is cleared by the second
status snapshot that arrives after the ring node has seen the start's
acknowledge, because the first may have been taken before the core accepted
the start. Busy therefore reads 1 from the ring cycle after the start packet
until a snapshot taken after the acceptance shows the core's own state.

The status snapshot runs continuously. The core captures its status into a
held register and toggles its snapshot request. The ring node, on seeing the
synchronized request differ from its snapshot acknowledge, copies the held
register and sets its acknowledge to the request's value. The core captures
anew when the synchronized acknowledge equals its request. In ``func`` mode,
while the core is out of reset, a snapshot field shows the core's state of at
most ten ring cycles earlier. During a core reset STATUS may still show the
last snapshot taken before it. After a ring reset the ring node only
acknowledges the first snapshot to arrive, because the core may have captured
it before or during the reset, and shows the next one.


Reset timing
------------

Both clocks must run while a reset is low, and each reset must stay low for at
least 4 cycles of its own clock. At power-up both must be low, and
``core_rst_n`` must stay low until ``ring_rst_n`` has been low for 4
``ring_clk`` cycles. They can then be released in either order. Edges are
counted from the change of the reset input, the first edge after the change
being the first. Each count is one edge later when the change falls within the
setup and hold window of the synchronizer's first flop.

.. list-table::
   :header-rows: 1

   * - Event
     - ``core_rst_n``
     - ``ring_rst_n``
   * - Domain enters reset, outputs take their reset values, inputs are
       ignored
     - third ``core_clk`` edge after the fall
     - third ``ring_clk`` edge after the fall
   * - Domain leaves reset, the first input is taken
     - third ``core_clk`` edge after the rise
     - third ``ring_clk`` edge after the rise
   * - Link-up outputs rise
     - tenth ``core_clk`` edge after the rise
     -

The first cycle after a reset is the cycle that ends at the third edge after
the rise. A ring packet in that cycle is handled like any other. A west beat,
an east credit or a north handshake in the first cycle after a core reset
meets a link that is still low and is ignored.


Resets and open commands
------------------------

A core reset alone aborts the job and clears the core's credit counts and
handshakes. The ring node keeps its registers. After the core leaves reset it
acknowledges a request that is already open without executing it, and it
executes a command only after it has seen the request low. A command issued
while the core is in reset may be cancelled the same way, or run once the
link-up outputs have risen. The core also acts on a
new request only while its link-up outputs are high, so a command issued in
the 8 cycles before they rise waits and then runs.

A ring reset alone clears the ring node's registers, sticky bits,
``start_pending`` and snapshot, lowers any open request, and drops the packets
that arrive in reset. The core runs its job on and closes its side of the
handshake when it sees the request low. A command whose request falls this way
runs exactly once with the data it was issued with, or not at all, depending
on whether the core had seen the request. The ring node issues no new command
until its request and the synchronized acknowledge are both low. After a ring
reset, command open reads 0 until a new command is issued.

When both resets overlap, a command that was open runs at most once, and a
job that it started is aborted by the core reset if that reset comes later.
The handshake is idle once both resets have ended.


When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Start written while STATUS shows busy
     - dropped, overrun set, the running job is not affected
   * - Increment write while STATUS shows busy
     - dropped, overrun set, the basis store is not written
   * - Register or command write while a command is open (rule 2 above)
     - dropped, overrun set, the register keeps its value and the open
       command keeps its data
   * - Packets in consecutive ring cycles
     - handled one per ring cycle in arrival order, so ROUNDS, LOG_LENGTH and
       a start in three consecutive cycles all take effect, while an
       increment write in the cycle after a start is dropped with overrun
   * - STATUS read in the ring cycle after a start packet
     - busy reads 1, and keeps reading 1 until a snapshot taken after the
       core accepted the start arrives, after which it follows the core
   * - STATUS read just after a ring reset
     - busy reads 1 and core link up reads 0 until a snapshot taken after
       the reset arrives
   * - STATUS read and a snapshot update in one ring cycle
     - the read returns the value from before the update
   * - STATUS write that clears overrun or error
     - the bit clears, and nothing else can set it in that ring cycle,
       because only packets set it and one packet arrives per ring cycle
   * - Polynomial ready early
     - the transfer happens in the first cycle of ``north_poly_valid``
   * - Polynomial ready late
     - valid and data hold, the round's remaining east results still go out,
       and the next round waits
   * - Challenge valid before ``g_k`` is transferred
     - the challenge waits and is taken when ``north_chal_ready`` rises
       (section North handshakes)
   * - Challenge late
     - ``north_chal_ready`` stays high, and the next round gets no credits
       and reads no memory until the challenge is taken
   * - East credit pulse and transfer in one cycle
     - the stream's credit count is unchanged
   * - West beat while ``west_link_up`` is low
     - ignored
   * - Core reset while ``north_poly_valid`` is high
     - the valid falls with ``north_link_up``, and a polynomial taken before
       that belongs to the aborted job, which the transcript unit abandons
   * - Credits around a core reset
     - the engine clears its counts, ignores credit pulses and beats while
       the links are low and pulses no west credit until a new job starts,
       while the fabric drops its credits and the east partner returns its
       credits anew after ``east_link_up`` rises
   * - Start open during a core reset
     - may be cancelled, in which case the core acknowledges it without
       executing it after the reset and takes new commands only after seeing
       the request low, so busy falls without a job having run, or, if
       issued in the last cycles of the reset, run once the link-up outputs
       have risen
   * - Increment write open during a core reset
     - the word may or may not be written and INC_ADDR advances, so the
       driver writes that word again
   * - Command open during a ring reset
     - runs once with its own data or not at all
   * - Start whose packet arrives one ring cycle or more after
       ``core_rst_n`` rises
     - runs once the link-up outputs have risen, while one that arrives
       earlier may be cancelled
   * - ``north_link_up`` falls with a challenge offered or pending
     - the transcript unit withdraws it, and the engine never takes it

Issue a start only after ``core_rst_n`` has risen, because a start open
during a core reset may be cancelled, and STATUS may still show the snapshot
from before the reset.
