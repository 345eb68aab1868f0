Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input, and failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_floorplan.tcl``
     - run P3's placed database with ``CORE_UTILIZATION=50``
     - ``FAIL: CORE_UTILIZATION is 50, not 53.0`` and ``1 floorplan checks failed``, exit 2
   * - ``scripts/bench_size.sh``
     - ``scripts/bench_size.sh 4``, a pool size the RTL does not build
     - ``bench_size: 0 passed, 12 failed``
   * - ``make test-mul``
     - one expected bit flipped in a copy of the vectors
     - ``655 passed, 1 failed`` and ``TEST FAIL``, exit 1
   * - ``make test-model``
     - a multiply with one bit flipped and a Karatsuba step without its
       X term, fed to the suite's own checking helpers
     - the suite asserts that both fail (tests in ``model/test_model.py``)
   * - bench, frozen-cycle credit check
     - the RTL with the leaf term dropped from the credit hold-back
     - ``BENCH FAIL ... west credit pulsed in a cycle frozen for lack of a
       leaf credit: round 1 leaf 7 due since cycle 18205, no leaf credit held``

Not yet seen to fail: ``scripts/stall_chal_slack.tcl`` (it stops when it
finds no stall register or challenge register, which no bad input has
exercised yet) and the back-end scripts, which have not run to a final
database.
