Trial T15: what raised sfe3's VSS drop in run R32
=================================================

Run R32 (``r32_r33.rst``) signed off ``sfe3`` with 2.91% of drop on VSS
(20.4 mV at ``input4``, the input buffer of ``north_chal_data[0]``, at
(2.62 um, 271.08 um)), against 2.34% in run R22 before the ring node's
status mend. Two things changed between the runs: the layout, laid out
again from the mended RTL, and the workload run on which sign-off measures
power, whose east partners no longer hold credits. This trial separated
the two on R32's own database.

Method
------

A scratch copy of the repository at ``0167e05`` took the bench as it stood
before the workload change (``tb/sfe_tb.sv`` of the parent of
``58be905``, whose workload run holds east credits at random), with
``build/`` linked to R32's build. In it, ``signoff run signoff/sfe3.toml
--only power,ir -j 3`` ran from 16:03 to 16:18, beside other runs. Sign-off
simulated that workload on R32's final netlist, measured power at TT and
solved the IR drop of both rails over R32's grid. Nothing in R32's build
was written. The scratch copy is not part of the repository.

Sign-off's instance powers (``power/instances.tsv``) and the voltages of
the VSS solution (``ir/VSS.voltage.csv``) of both runs were then summed
over the top cell row west of the first VSS strap on M9 (x = 12.69 um),
the stretch whose VSS rail (y = 271.08 um) is fed from one side only and
serves that row alone (trial T10).

Result
------

.. list-table::
   :header-rows: 1

   * - Workload run
     - Power at TT
     - VSS drop
     - VDD drop
     - Top row west of x = 12.69 um
   * - East partners that never hold (R32's sign-off)
     - 43.08 mW
     - 2.91% (20.38 mV at ``input4``)
     - 1.68% (11.7 mV at ``input68``)
     - 54 cells, 62.7 uW
   * - East partners that hold at random (the earlier bench, this trial)
     - 42.89 mW
     - 2.91% (20.40 mV at ``input4``)
     - 1.68% (11.8 mV at ``input68``)
     - 54 cells, 62.7 uW

The workload does not raise the drop: with the earlier workload R32's
layout drops 20.40 mV on VSS, 0.01 mV more than with the current one. The
layout does. In R32 the placer put 39 input buffers (``BUFx2``) in the top
row west of the strap, and they draw all of that stretch's 62.7 uW, the
rest being fill, one output buffer and a tap. In R17's placement, the
row pair at the same corner drew 26.6 uW in its top row and 43.1 uW in the
row below (trial T10); T10's grid, chosen on R17's placement, gave VSS
1.60% there. R32's placement puts 2.4 times that top row's power on the
rail that serves the top row alone.

What was not run
----------------

R22's database was lost with its machine, so its top row could not be
summed in the same way. No remedy has been laid out. One would keep the
challenge's input buffers off the top row's west end, or feed that
stretch from both sides, and either needs a new layout of ``sfe3``
(about eight and a half hours on the current machine).
