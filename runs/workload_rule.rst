Workload runs: the held-back rule without east freezes
======================================================

These runs decided the change of the workload run's rate count. Each is a
bench build of this checkout's RTL at MULTIPLIERS = 2 or 3, made as
``scripts/bench_size.sh`` makes it, on 2026-12-30.

Before the change
-----------------

The bench as committed before the change counted a cycle as held back when
the fabric held back or a result was surely due with no east credit, and its
workload run held east credits at random (1% of cycles, holds of up to 24
write-back and 64 leaf cycles). Built from that bench and run at workload
seeds 1 to 50, 53, 97 and 130:

.. list-table::
   :header-rows: 1

   * - Pool size
     - Runs
     - Failed
     - Seeds 53, 97, 130
   * - MULTIPLIERS = 2
     - 53
     - 14
     - 130 failed: upper bound 0.6672 pairs a cycle, above the capacity
   * - MULTIPLIERS = 3
     - 53
     - 23
     - 53 and 97 failed: upper bound 1.0013

Some failed with the count below 0.99 (down to 0.9523 at three multipliers,
seed 22), the rest with the upper bound above 1.0005. A beat that arrives
while the engine is frozen for lack of an east credit waits in the ingress
buffer, so a fabric hold after the freeze can cost the engine nothing, and
the beats left waiting at the end of a round are taken after the round's
last arrival, outside its span.

The change
----------

The held-back rule now takes out only the cycles in which the fabric holds an
unused credit and sends no beat. The workload run keeps its random fabric
stalls, its east partners never hold a credit, and it fails when any cycle of
a span is, or may be, frozen for lack of an east credit. The other runs keep
their east holds. The upper bound and its note are gone, since with no east
freeze it equals the count; the run now fails when the scaled count lies
outside 0.99 to 1.0005.

After the change
----------------

- ``make test-workload-seeds`` (seeds 1 to 50 at both sizes, 53 and 97 at
  three, 130 at two): 103 runs, all passed.
- Seeds 51 to 200 at both sizes, run by hand from the same two builds: 300
  runs, all passed. Every one of the 400 runs from seed 1 to 200 read the
  pool's capacity: 0.6667 pairs a cycle at two multipliers and 1.0000 at
  three.
- ``make test-rate-probe`` (``tests/rate_probe.py``, seeds 1 to 200 at both
  sizes): 400 runs passed. In a copy of the bench that also reads the
  ingress's stall, the held-back cycles of every span are the stalled
  cycles, cycle by cycle.
- The workload run at seed 1, the one that sign-off's bench runs: 0.6667
  pairs a cycle (2,304 cycles of 2,602 kept, 298 held back) and 1.0000 at
  three (1,536 of 1,675 kept), east latency 7 and north latency 9 cycles at
  both sizes, the same figures as before the change.
- ``make test-bench`` (sign-off's design, bench, coverage and mutant checks
  at two multipliers): all four passed, ``bench_pairs_per_cycle=0.6667``,
  with the same two mutant survivors as before (``u_basis_hi``'s write data
  bit and ``!frames_done``).
- ``signoff run signoff/sfe3.toml`` and ``signoff/sfe_1g2.toml`` with
  ``--only design,bench,coverage,mutants``: all four checks passed at each,
  with ``bench_pairs_per_cycle`` 1 at ``sfe3`` and 0.6667 at ``sfe_1g2``,
  latencies 7 and 9, and the same survivors as before (at ``sfe_1g2`` also
  the ingress's entry-3 gate enable).

Bad inputs
----------

- The probe with the east holds put back into the workload and the run's
  check on east freezes taken out (``tests/rate_probe.py --east-holds``,
  seeds 1 to 20 at both sizes): 40 runs, all failed, with 31 to 220 span
  cycles per run in which the rule and the stall differ.
- The committed bench with only the workload's east holds put back, at three
  multipliers, seeds 1 to 5: every run failed on the check on east freezes
  (103 to 232 span cycles that are or may be frozen).

The speed grade's stall merge
-----------------------------

The speed grade's stall meets the east stalls in a merge cell of its own
(``sfe_stall_merge``). ``tests/rate_probe.py`` later took a ``--design``
option, which builds the probe's copy with a design file's sources, defines
and core clock period, and ``make test-rate-probe-1g2`` runs it with
``designs/sfe_1g2.json`` at two multipliers and 833.3 ps:

- seeds 1 to 200: 200 runs passed, in 137 s, beside other runs;
- the bad input, ``--east-holds`` at seeds 1 to 20: 20 runs, all failed,
  with 47 to 428 span cycles per run in which the rule and the stall
  differ.
