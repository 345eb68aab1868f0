Sustained workload run
======================

The sustained workload is the bench's run ``+test=workload +seed=1``. It
loads case ``work10`` (m = 10, R = 4, 34 increments) and runs one job
against partners that stall at random. Rounds 0, 1 and 2 stream 1,024,
1,024 and 512 beats, and rounds 3 and 4 run on chip. The fold rate is taken
over rounds 1 and 2, the streamed rounds among rounds 1 to R, and round 0
only feeds the latency samples. The figures below come from two runs at
commit ``314f78b``.

- MULTIPLIERS = 2, as built: sign-off's bench check, from ``signoff run
  signoff/sfe.toml --only design,bench,coverage,mutants`` (the checks of
  ``make test-bench``). Its design, bench, coverage and mutant checks passed.
- MULTIPLIERS = 3: ``make test-m3``, which builds the same bench around a
  copy of the top with the other pool size. All 11 runs passed, and the
  workload met its four goals.

Stall model
-----------

Every draw comes from the bench's core-clock random stream, seeded by
``+seed``, so a run repeats exactly.

.. list-table::
   :header-rows: 1

   * - Partner
     - Behaviour in the workload run
   * - Fabric
     - In each cycle in which it holds a usable credit and has beats left, it
       withholds the beat with a chance of 1%, and then keeps withholding for
       a further 0 to 23 such cycles (uniform), 1 to 24 in all. Otherwise it
       sends a beat as soon as a credit allows, in the second cycle after the
       credit's pulse at the earliest.
   * - East partner, write-back stream
     - In each cycle with the link up it starts a hold with a chance of 1%,
       of 1 to 24 cycles, in which it neither frees an entry nor returns a
       credit. Otherwise it frees one entry and returns one credit a cycle.
       Its buffer depth is drawn once, from 4 to 16 entries.
   * - East partner, leaf stream
     - as the write-back stream, with holds of 1 to 64 cycles and its own
       depth from 4 to 16
   * - Transcript unit
     - takes each polynomial in its first cycle. It offers ``r_0`` 4 to 60
       cycles after it took ``g_0``, and each later challenge early, from the
       cycle of its polynomial, so that it is taken as soon as
       ``north_chal_ready`` rises

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - MULTIPLIERS = 2
     - MULTIPLIERS = 3
   * - Streamed rounds in the rate
     - 2 (rounds 1 and 2)
     - 2 (rounds 1 and 2)
   * - Beats, P
     - 1,536
     - 1,536
   * - Cycles, C, after the held-back cycles are taken out
     - 2,295
     - 1,532
   * - Held-back cycles taken out
     - 302
     - 324
   * - Beats that arrived in a held-back cycle (counted in P)
     - 13
     - 25
   * - Pairs per cycle, P / C
     - 0.6693
     - 1.0026
   * - Fold rate scaled to three multipliers (goal >= 0.99)
     - 1.0040
     - 1.0026
   * - Worst east latency (bound 8), samples
     - 7 cycles, 1,820 samples
     - 7 cycles, 1,738 samples
   * - Worst north latency (bound 10), samples
     - 9 cycles, 3 samples
     - 9 cycles, 3 samples
   * - Cycles surely frozen for lack of a write-back credit, checked for no
       west credit
     - 38
     - 104
   * - Power on this workload, run R12's final database, TT, ``func``
     - 42.2 mW, an estimate
     - not built

The power row is sign-off's power check in run R12, on the hand-off
database. Its activity comes from this run (``test=workload,seed=1``)
simulated without cell delays, so glitch power is left out. The memories
have a typical view only, and their 20.3 mW of the total is what that view
and the configured macro power state, which makes the figure an estimate.

How the figures exclude stalls
------------------------------

The bench marks a cycle as held back when the fabric holds a usable credit
(from the second cycle after its pulse), has beats left and sends none, or
when the engine holds no write-back credit or no leaf credit, counted as the
east partner counts them (pulses minus transfers). It keeps a running count
of such cycles and stores the count at each beat's arrival.

- C is, for each round in the rate, the cycles from its first beat's arrival
  to its last beat's arrival, both included, minus the held-back cycles
  among them. P counts every beat of those rounds, including the ones that
  arrived in a held-back cycle.
- An east latency is sampled only when the count at the result's cycle
  equals the count stored at its beat (beat i for write-back beat i, beat 4l
  for leaf l), so no cycle from the beat's arrival to the result, both
  included, was held back.
- A north latency runs from a streamed round's last beat to the first cycle
  of its ``north_poly_valid``, and is sampled only when no cycle from the
  last beat through that cycle was held back. Rounds 0, 1 and 2 give one
  sample each.

A held-back cycle is taken out whether or not a beat arrived in it. A cycle
in which the engine holds no east credit is held back even when no result
was due and the pipeline moved on. That is why P / C passes one pair a cycle
at three multipliers. With the cycles in which those beats arrived counted
back in, the rate would be 0.6655 at two multipliers (0.9983 scaled) and
0.9865 at three. The goal is judged on P / C as the specification defines
it.

Not checked
-----------

The figures come from one seed and one case. The north bound rests on three
samples per size. Power was not measured at three multipliers, and the
routed design is built at two.
