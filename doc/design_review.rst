Hoopoe-SFE design review
========================

The architecture was checked against its targets before design work by
working concrete cases through it. Each fault found is listed below with its
severity, the fix now in the design and the testbench run that covers it.
Rows R7 to R10 come from a second pass over the same architecture.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fabric gap freezes the registers while the memories stay clocked.
       At m = 4 in round 1 the basis memory reads on, the increment ``P_1``
       on its output is lost, and every ``c'[i]`` from i = 2 on is wrong. An
       east stall in an on-chip round drops one pair and reads the next
       twice.
     - critical
     - Each memory is clocked through its own clock gate on ``stall_q``, so
       a frozen cycle gives it no edge and its read data holds.
     - ``+test=workload +seed=1``, ``+test=stall_phase``,
       ``+test=onchip +m=3``
   * - R2
     - The fabric, holding spare credits, sends the first beat of round k+1
       in the cycle after the last beat of round k. That beat waits for
       ``r_k``, which loads in cycle 11 or later, so its write-back comes in
       cycle 15 and its leaf in cycle 18, against a bound of 8.
     - high
     - Credits outstanding plus buffered beats never exceed the four that
       cover the fabric's loop, and a round's credits start only when its
       challenge is taken.
     - ``+test=credits``, ``+test=workload +seed=1``
   * - R3
     - At m = 3, beat 0 of round 2 needs words 0 and 1 of ``u_table`` in one
       cycle, which a single-port memory cannot read, and the first
       mapping wrote ``f'[0]`` and ``f'[1]`` into one word.
     - high
     - On-chip rounds run in three-cycle frames (even reads, odd reads, one
       write of an earlier frame), with one table or weight element per
       word and the codeword split by parity.
     - ``+test=onchip +m=3``, ``+test=onchip +m=9``
   * - R4
     - The engine idles with the fabric holding four west credits. A core
       reset alone clears the engine's counts and it grants four more, so
       the fabric holds eight for four entries. The east partner never
       repeats the credits that it gave, so the first write-back hangs.
     - high
     - ``west_link_up`` and ``east_link_up`` are low during a core reset and
       for a few cycles after it. The partners clear their credit state
       while a link is low, and credits move only while it is high.
     - ``+test=core_reset``
   * - R5
     - A driver writes the round count, the length and start in three
       consecutive ring cycles. A handshake across the clock boundary takes
       four or five ring cycles and the ring has no backpressure, so the
       later packets are lost or change data that the core is sampling. A
       core reset alone holds a request open for its whole length, with the
       same result.
     - medium
     - The registers stay on ``ring_clk`` and only the start and the
       increment write cross. A packet that would change held data or issue
       a command while one is open is dropped and sets the sticky overrun
       bit.
     - ``+test=ring``, ``+test=both_resets``
   * - R6
     - At MULTIPLIERS = 2 the engine takes four beats in six cycles while
       the fabric refills each entry two or three cycles after its read, so
       beats queue and a leaf comes 9 to 12 cycles after its first beat.
     - medium
     - Six-cycle frames start on leaf boundaries, and the ingress paces the
       credits of a leaf's four beats by frame so that the beats arrive
       together and never queue.
     - ``+test=workload +seed=1`` and ``+test=credits`` (frame pacing)
       built with MULTIPLIERS = 2
   * - R7
     - A core reset alone aborts a job while the transcript unit offers
       ``r_3``. The next job's round 0 then takes that pending challenge as
       its ``r_0``.
     - high
     - ``north_link_up`` is low during a core reset and for 8 cycles after
       it, and the transcript unit withdraws any pending challenge while it
       is low.
     - ``+test=handshake``, ``+test=core_reset``
   * - R8
     - Only the credits freed after a round's last beat were held for the
       next challenge, so credits freed during the last beats let the
       fabric send the next round's first beats early. Round 0 has no
       challenge, so the held credits were never released for the next job.
     - critical
     - Each streamed round gets exactly one credit per beat, issued from the
       job's start for round 0 and from the challenge for later rounds, and
       on-chip rounds get none.
     - ``+test=credits``, ``+test=workload +seed=1`` (latency figures)
   * - R9
     - Status showed only the core's snapshot, which may predate the start.
       A driver polling right after a start read idle and wrote increments
       into the basis store of the running job.
     - high
     - ``start_pending`` keeps busy at 1 until a snapshot taken after the
       core accepted the start arrives, and a start or an increment write
       while busy is dropped and sets overrun. After a ring reset the ring
       node shows no snapshot taken before the reset ended.
     - ``+test=ring``, ``+test=ring_reset_status``
   * - R10
     - A core reset arrives after the core has taken a start but before the
       handshake closes. After the reset the core sees the request still
       high and runs the job a second time.
     - medium
     - A core reset cancels open commands. The core acknowledges an open
       request without executing it and takes new commands only after it
       has seen the request low.
     - ``+test=both_resets``, ``+test=ring``

Every run named in the table is one of the bench's runs in ``design.json``.
At commit ``314f78b`` each of them passed at MULTIPLIERS = 2 in sign-off's
bench check (``make test-bench``) and at MULTIPLIERS = 3 in ``make test-m3``.
In run R12 (release 1.0, commit ``1b2d420``) sign-off's bench check passed
all eleven runs at MULTIPLIERS = 2 (``runs/r12_release.rst``).

The derivative ``sfe3`` was checked the same way against its targets before
its design work, with the findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The held-back rule took a cycle out whenever the engine held no east
       credit, even with no result due. The sustained run read 1.0026 pairs
       a cycle at three multipliers and 0.6693 at two, above the pool's
       capacity, so the goal could not tell an engine at 0.98 from one at 1.
     - critical
     - A cycle is taken out only when the fabric held back, and at two
       multipliers a round's span runs to the end of its last frame. The
       workload run's east partners never hold a credit, and the run fails
       on any span cycle that is or may be frozen for lack of an east
       credit, since the beats that arrive in such a freeze wait in the
       ingress buffer and no rule from the ports counts it. Both limits
       bound the rate by the pool's capacity.
     - ``+test=workload +seed=1`` at both sizes (0.6667 and 1.0000 pairs a
       cycle), ``make test-workload-seeds`` and ``make test-rate-probe``
   * - D2
     - Registering the east credits at the east edge delays the end of
       every east-credit freeze by a cycle, which costs rate at three and
       brings a leaf to the 8-cycle bound, and it would change ``sfe``'s
       credit timing.
     - high
     - No register. The credit paths were judged after the tree at three
       and met setup, so the credit logic is ``sfe``'s.
     - Trial T5's tree (east credit to the valid registers +4.1 and +5.4
       ps), run R17's sign-off and release run R22's (setup +20.7 ps at SS,
       from ``east_wb_credit``), the rate and leaf latency above (7
       cycles), and ``sfe``'s synthesized netlist unchanged
   * - D3
     - The stall loses about 300 ps from placement to sign-off because the
       clock gates are clocked before the stall copies, which ideal clocks
       at placement do not show.
     - high
     - The stall and every clock gate enable are judged on the tree with
       propagated clocks. At three they read as at two, which closed, so
       the stall path and the gates stay as in ``sfe``.
     - Trial T5 (stall copy at 435.7 ps, gate at 246.0 ps, +26.1 ps),
       trials T6 and T9, run R17's stall report (copy at 392.4 ps, gate at
       228.6 ps, +64.0 ps), and the release runs' stall reports after
       routing (+54.6 ps in R22 at three, +54.3 ps in R21 at two)
   * - D4
     - Both levels would hand off a macro named ``sfe``, so a library with
       both takes either view, and a timing model of the wrong size is used
       without an error.
     - high
     - The derivative's LEF macro, Liberty library and cell, GDS top cell,
       netlist module and SPEF design are named ``sfe3``.
     - ``make check-views`` reads each level's name in every view, and
       fails on ``sfe``'s views checked as ``sfe3``
   * - D5
     - The floorplan check held ``sfe``'s outline as a constant, the
       outline would be fixed before the credit and stall decisions, the
       router's memory and CI time assumed one level.
     - medium
     - Each level has its own outline in the check, ``sfe3``'s fixed at its
       RTL freeze after trial T5. No other large job runs beside
       ``sfe3``'s routing, and CI runs ``sfe3``'s lock, design and bench
       checks.
     - CI's step that requires the check to fail on ``sfe``'s layout with
       ``sfe3``'s outline, the routers' peaks in run R17 and in release run
       R22 (34.1 GB routing, 35.2 GB in the repair stage), CI's time

The speed grade ``sfe_1g2`` (the pool of two at 833.3 ps) was checked the
same way before its design work. Its rows say what has been run so far. The
grade's sign-off has not run, so no row is closed by it yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The stall copies end the east credit paths and start the paths to
       the clock gate enables, so clocking them earlier only moves slack
       between the two, and the port skew bar (41.7 ps) holds them near the
       mean arrival.
     - high
     - One budget. Each east credit passes one gate of its own and the
       east stalls meet the buffer's in the last gate before the copies.
       The tree stage splits every clock gate of more than 64 registers
       into gates beside their registers. The copies stay at the west edge
       within the bar.
     - Trials T11 and T13 after the tree (``runs/t11_1g2_trials.rst``):
       stall to the gates from +13.9 to +59.2 ps, copy at 393.8 ps and gate
       at 218.1 ps, the credit no longer the worst path to any copy, port
       registers within 20.4 ps of the mean. Routed and sign-off figures
       are still to come.
   * - S2
     - Remedies judged at the tree stage can fail by the known error
       between the estimate and extraction (-73.6 ps after detailed
       routing in R21, from +0.3 ps after the repair at global routing).
     - high
     - The cause is the twiddle bundle, packed at minimum spacing across
       the channel beside the basis memories (65% to 83% of its
       capacitance coupling, 0.22 to 0.24 fF/um against the estimate's
       0.174 and 0.178). The grade's twiddle read now ends at a register,
       and the route stage spaces the unit's long nets one track
       (``SPACED_NETS``), which did not converge and was dropped. The
       first remedies went through routing and the repair stage before the
       RTL freeze.
     - R21's drift from the repaired global route to detailed routing by
       class (twiddle median -53.0 ps, worst -96.0 ps) against run R23's,
       the first remedies routed without spacing: no twiddle endpoint
       within 100 ps of zero, all such endpoints median -0.6 ps, 5% point
       -17.2 ps, worst -51.8 ps (leaving +9.3 ps); -8.9 ps extracted, +2.3
       ps after the repair stage's repair (``runs/t11_1g2_trials.rst``).
       The repair stage's routing of R23 was stopped unfinished. Release
       run R24 of the frozen grade: -5.4 ps after the repair at global
       routing, -29.1 ps extracted (operand register inputs, not the
       twiddle bundle), +7.9 ps after the repair stage's repair; the run
       was lost with its machine before its reroute, so no routed drift
       after the repair was read.
   * - S3
     - ``cells = 140000`` would let sign-off accept 210,000 synthesized
       cells at the grade.
     - medium
     - ``cells = 100000``, as at the other levels.
     - ``signoff validate`` and ``signoff lock`` on the limits; 63,748
       synthesized cells in T12 and T13
   * - S4
     - The released levels are rebuilt, and the machine and CI time were
       not budgeted.
     - medium
     - Every level's period comes from ``flow/levels.mk``, so all stamps
       change and release 1.3 rebuilds every level. The route stage, the
       repair stage and sign-off hold an exclusive lock on the machine
       (``MACHINE_LOCK``), so several levels can be built at once.
     - ``flock -n`` on the lock failed while T13's route stage held it;
       the release runs and CI's time are still to come
   * - S5
     - A north port path has 290.3 ps inside the block at 833.3 ps, and no
       remedy reached it.
     - medium
     - The north ports' registers and the logic between them and the pins
       are moved into a band 8.1 um deep at the north edge after global
       placement.
     - T11 and T13 after the tree: north ports +2.5 and -2.1 ps (the
       capture of ``north_chal_data[71]``, clocked 58 ps before the mean),
       challenge copy to its port +19.2 and +2.8 ps. Moving the registers
       without their logic (T12) read -134.5 ps. The band's registers then
       missed hold at FF by up to 16.9 ps (R23), through a 200 um tree
       wire to their leaf buffers; with the tree's wires at most 60 um
       between buffers, hold at FF read +5.7 ps and the north ports +1.9
       ps after the tree (T14).
