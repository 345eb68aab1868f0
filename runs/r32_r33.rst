Runs R32 and R33: the mended ring node laid out again on a new machine
======================================================================

R32 signs off ``sfe3`` with the ring node's status mend:
``SIGNOFF PASS sfe3: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, with ``--release`` (section R32's sign-off below), and
R33 signs off ``sfe`` again on the current bench: ``SIGNOFF PASS sfe: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with
``--release`` (section R33: back-end checks and sign-off).

The machine was replaced before this session, and every build was lost with
the old one, R31's among them. R32 (``sfe3``) and R33 (``sfe``) lay the
mended RTL out again from empty builds, in one fresh clone of ``c89a0fe``
(the RTL, constraints and flow of ``baa60a0``; later commits changed the
bench, documents and records only), at ``NUM_CORES=8``:

- R32: ``make LEVEL=sfe3 NUM_CORES=8 build/sfe3/6_final.odb
  build/sfe3/6_final.gds``, from 20:13, stopped at 02:20 after its repair
  stage, and taken on from there in the next session (below);
- R33: ``make LEVEL=sfe NUM_CORES=8 build/sfe/4_cts.odb``, from 20:14,
  taken on in the next session (below).

Every stage read repeated the earlier run of the same stage exactly: R33's
tree repair read -4.1 ps at SS and +6.7 ps of hold at FF, as R28's did, and
R32 repeated R29's tree and R31's route stage to the figure::

    After the tree and its repair (R32)
      slow: setup WNS 1.4 TNS 0.0, hold WNS 10.4 TNS 0.0
      fast: setup WNS 180.1 TNS 0.0, hold WNS 6.1 TNS 0.0
    After repair at global routing (R32)
      slow: setup WNS 1.5 TNS 0.0, hold WNS 11.3 TNS 0.0
      fast: setup WNS 189.6 TNS 0.0, hold WNS 8.4 TNS 0.0
    After detailed routing, extracted (R32)
      slow: setup WNS -19.6 TNS -119.4, hold WNS 9.2 TNS 0.0
      fast: setup WNS 184.3 TNS 0.0, hold WNS -4.3 TNS -16.3

Stages of R32 on this machine, from the databases' dates and the machine
lock's log: synthesis 4 minutes, the floorplan to the power grid 10, global
placement 25, placement and stitching 6, the tree 16; the route stage held
the lock from 21:13:46 to 23:53:38 (160 minutes; detailed routing from
about 21:39, five passes of 16,693, 1,549, 870, 20 and 0 violations, peak
about 33 GB). The repair stage took the lock at 23:53:38. Its figures before
its reroute repeat R31's (+36.3 ps at SS, hold +8.6 ps at SS and +8.0 ps at
FF), and its detailed routing reached 0 violations at its sixth pass over
the remaining tiles at 02:11, as R31's did. After that reroute, beyond the
last point that R31 reached::

    After the repair and routing, extracted (R32)
      slow: setup WNS 18.2 TNS 0.0, hold WNS 1.9 TNS 0.0
      fast: setup WNS 191.9 TNS 0.0, hold WNS -2.9 TNS -6.3
      typical: setup WNS 132.6 TNS 0.0, hold WNS 6.7 TNS 0.0

Setup at SS after the repair stage is +18.2 ps. The hold miss at FF (-2.9 ps, TNS -6.3 ps) is the hold
stage's to mend. Port registers of ``core_clk`` arrive at a mean of 408.3
ps, from 395.7 to 431.8 ps, none beyond 46.9 ps of the mean. The session's
time ran out there: the run was stopped at 02:20, before the hold stage,
the views, the back-end checks and sign-off.

R33 stopped at its tree by its target in that session: the machine lock
lets one route stage run at a time, and ``sfe3``'s route and repair stages
took the session's machine time.

The next session
----------------

The build folder survived into the next session on the same machine. A
fresh clone of ``f9dd095`` was linked to it. That commit holds the RTL,
constraints and flow of ``baa60a0`` and the workload run of ``58be905``
(east partners that never hold a credit, ``workload_rule.rst``). Each stage
is redone only when the digest of its inputs changes, so both runs took up
where they had stopped:

- R32: ``make LEVEL=sfe3 NUM_CORES=8 signoff SIGNOFF_ARGS=--release``
  from 03:53, from the hold stage on;
- R33: ``make LEVEL=sfe NUM_CORES=8 build/sfe/5_route.odb`` from 03:54,
  which took the machine lock first, and then ``make LEVEL=sfe
  NUM_CORES=8 signoff SIGNOFF_ARGS=--release`` from 06:37, which waited
  on the lock until ``sfe3``'s sign-off runs had ended.

R32: hold stage, views and checks
---------------------------------

The hold stage ran from 03:53 to 04:02. It swapped 26 cells to another
threshold voltage in six rounds (17, 4, 3, 1, 1 and 0 hold paths under its
6 ps margin)::

    Before the threshold voltage swaps
      slow: setup WNS 18.2 TNS 0.0, hold WNS 1.9 TNS 0.0
      fast: setup WNS 191.9 TNS 0.0, hold WNS -2.9 TNS -6.3
      typical: setup WNS 132.6 TNS 0.0, hold WNS 6.7 TNS 0.0
    After the threshold voltage swaps
      slow: setup WNS 18.2 TNS 0.0, hold WNS 6.6 TNS 0.0
      fast: setup WNS 191.9 TNS 0.0, hold WNS 6.2 TNS 0.0
      typical: setup WNS 132.6 TNS 0.0, hold WNS 10.8 TNS 0.0

Fill and the final database took to 04:03 (``Final timing with
extracted parasitics``: setup +18.0 ps and hold +6.8 ps at SS, setup
+191.7 ps and hold +6.2 ps at FF), the GDS to 04:11, the views to 04:37
and the back-end checks to 04:54. Every back-end check passed: scan shift
of 9 chains; four-state in both release orders, 18 control outputs known
in all 205 and 206 samples; the flow's clock skew of ``core_clk`` 46.9 ps
at SS and 48.1 ps at FF with the memories' clock pins (limit 80 ps); clock
slew in both modes; SLVT 19.6% of 88,393 cells; utilization 53.06% at
synthesis to 59.56%; the stall to the clock gate enables +68.1 ps and the
challenge capture to its consumers +596.8 ps at SS; the views (names,
abstract, both models within 4.2 ps of flat timing, netlist and
parasitics); and the cell origins (4,921 hold buffers).

R32's sign-off
--------------

Sign-off waited on the machine lock while R33's route stage held it, and
ran from 05:55:53 to 06:36:40 (41 minutes), with nothing else on the
machine but R33's database writes::

    PASS  bench        16 of 16 items passed, 129 s
    PASS  mutants      2 of 2 items passed, 292 s
    PASS  gatesim      24 of 24 items passed, 371 s
    PASS  power        4 of 4 items passed, 670 s
    PASS  drc          3 of 3 items passed, 1011 s
    PASS  ir           2 of 2 items passed, 1437 s
    PASS  routing      6 of 6 items passed, 1686 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sfe3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record compared was the ``sfe3`` rows of ``runs/signoff.csv``, R20's
(release 1.2, before the mend), and every figure lay within its 2%. The
mutant survivors are the two of every earlier ``sfe3`` run (the
``u_basis_hi`` write-data bit and ``!frames_done``; README, Known
weaknesses).

This is the first sign-off whose gate-level simulation and power read the
workload run with east partners that never hold a credit. Gate-level
simulation passed all 12 bench runs on the synthesized and on the final
netlist from each of its four start states. Power on that workload at TT
is 43.08 mW (clock 3.51, registers 5.60, combinational 13.46, memories
20.50, of which 18.0 mW is the assumed 3 mW for each memory; leakage
1.04 mW), 357.0 nJ over 8,286.3 ns. R22's 42.93 mW came from the workload
run with east holds on the layout before the mend. Trial T15 measured
R32's layout with that earlier workload: 42.89 mW.

Sign-off's figures against R22 (release 1.2, before the mend):

.. list-table::
   :header-rows: 1

   * - Figure
     - R22 (1.2)
     - R32 (the mend)
   * - Setup at SS, ``func``
     - +20.7 ps
     - +18.0 ps, ``west_valid`` to ``u_ingress/buffer[2].u_gate_entry``'s
       clock gate enable
   * - Setup at TT / FF, ``shift`` at SS
     - +130.8 / +182.7 / +211.4 ps
     - +130.3 / +191.8 / +364.4 ps
   * - Hold at SS / TT / FF
     - +3.8 / +10.9 / +3.6 ps
     - +6.8 / +8.2 / +6.2 ps
   * - Worst slew, at SS
     - 261.0 ps
     - 287.2 ps (``u_ingress``), limit 320 ps
   * - Port skew of ``core_clk`` at SS
     - 19.3 ps
     - 23.5 ps
   * - Synthesized cells, cell area
     - 76,863, 13,148.8 um2
     - 76,860, 13,137.4 um2
   * - Placed cells
     - 88,770
     - 88,393
   * - SLVT share (project check)
     - 19.6%
     - 19.6%
   * - Utilization after routing
     - 59.59%
     - 59.56%
   * - IR drop, VDD / VSS
     - 1.76% / 2.34%
     - 1.68% (11.7 mV) / 2.91% (20.4 mV at ``input4``, (2.62 um,
       271.08 um), the west end of the top cell row)
   * - Power on the workload at TT
     - 42.93 mW (workload with east holds)
     - 43.08 mW (workload without east holds)
   * - Insertion delay of ``core_clk``, mean at SS
     - 377.8 ps
     - 380.8 ps
   * - Wire length
     - 761,276 um
     - 761,071 um
   * - Bench: pairs a cycle, fold rate
     - 1.0000, 1.0000
     - 1.0000, 1.0000
   * - Stall enable / challenge, worst setup at SS (project check)
     - +54.6 / +612.4 ps
     - +68.1 / +596.8 ps

The VSS drop is 0.57 points higher than R22's and leaves 0.09 points of
the 3% limit. Every point above 15 mV lies in the top cell row, between
x = 0.6 um and 8.9 um (40 points), west of the first VSS strap on M9 at
x = 12.69 um: the west end of the top row that README's known weaknesses
name. Trial T15 (``t15_sfe3_vss_drop.rst``) found that the new placement
raised it, not the new workload. The picture is ``r32_sfe3_routed.png``, drawn from R32's final
DEF by ``scripts/layout_picture.py``.

``make LEVEL=sfe3 integration-figures`` ran on R32's build and sign-off
report and found every figure. The integration guide's section The
derivative sfe3 gives them.

R33: route stage
----------------

R33's route stage held the machine lock from 03:54:58 to 05:55:53 (121
minutes; detailed routing five passes to 0 violations, from about 04:17 to
05:50). It repeated R28's route stage to the figure::

    After detailed routing, extracted (R33)
      slow: setup WNS -21.9 TNS -132.0, hold WNS -5.0 TNS -14.3
      fast: setup WNS 211.1 TNS 0.0, hold WNS -9.1 TNS -37.0

Records
-------

After R32's release sign-off, ``signoff run signoff/sfe3.toml --record
--out build/signoff/sfe3-record`` on R32's build, in its clone, from
06:36:50 to 07:20:16 (beside ``make LEVEL=sfe3 integration-figures``
for its first minutes), gave ``SIGNOFF PASS sfe3: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` with the
same figures, and wrote R32's figures into the ``sfe3`` rows of
``runs/signoff.csv``. Seven of them changed: cell area 13,137.4 um2, hold
+6.2 ps, power 43.08 mW, setup +18.0 ps, synthesized cells 76,860, timed
endpoints 50,664 and wire length 761,071 um.

R33: repair stage
-----------------

R33's repair stage took the machine lock at 07:20:16, once R32's record
run had ended, and saved its database at 09:22 (detailed routing to 0
violations). The repair stage, the hold stage and the final database
repeated R28's to the figure::

    After the repair and routing, extracted (R33)
      slow: setup WNS 2.0 TNS 0.0, hold WNS 2.8 TNS 0.0
      fast: setup WNS 212.6 TNS 0.0, hold WNS -1.1 TNS -1.1
      typical: setup WNS 150.6 TNS 0.0, hold WNS 3.3 TNS 0.0
    After the threshold voltage swaps (R33)
      slow: setup WNS 2.1 TNS 0.0, hold WNS 7.3 TNS 0.0
      fast: setup WNS 212.6 TNS 0.0, hold WNS 6.0 TNS 0.0
    Final timing with extracted parasitics (R33)
      slow: setup WNS 2.1 TNS 0.0, hold WNS 6.6 TNS 0.0
      fast: setup WNS 212.9 TNS 0.0, hold WNS 6.0 TNS 0.0

The views were written. R33 was stopped at 09:50, during the back-end
checks and before sign-off, at the session's time limit.

R33: back-end checks and sign-off
---------------------------------

The build folder survived into a third session on the same machine. In a
fresh clone of ``0167e05`` (the RTL, constraints, flow and bench of
``f9dd095``; the commits between changed only records and the README),
linked to it, ``make signoff LEVEL=sfe NUM_CORES=8
SIGNOFF_ARGS=--release`` started at 14:25. Every stage's stamp matched its
inputs, so the run began at the back-end checks, which all passed by
14:50 and repeated R28's to the figure: scan shift of 9 chains;
four-state in both release orders, 18 control outputs known in all 205
and 206 samples; the flow's clock skew of ``core_clk`` 49.9 ps at SS and
41.9 ps at FF with the memories' clock pins; clock slew in both modes;
SLVT 19.0% of 72,397 cells; utilization 53.01% to 60.03%; the stall and
the challenge; the views (both models within 1.7 ps of flat timing); and
the cell origins (5,646 hold buffers grouped).

Sign-off held the machine lock from 14:49:58 to 15:17:58 (28 minutes),
alone on the machine::

    PASS  bench        16 of 16 items passed, 148 s
    PASS  mutants      2 of 2 items passed, 329 s
    PASS  gatesim      24 of 24 items passed, 400 s
    PASS  power        4 of 4 items passed, 570 s
    PASS  drc          3 of 3 items passed, 1065 s
    PASS  ir           2 of 2 items passed, 1101 s
    PASS  routing      6 of 6 items passed, 1275 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is ``sfe``'s first sign-off whose gate-level simulation and power
read the workload run with east partners that never hold a credit.
Gate-level simulation passed all 12 bench runs on the synthesized and on
the final netlist from each of its four start states. The record compared
was R28's ``sfe`` rows of ``runs/signoff.csv``, and every figure equals
R28's but the power, which is within the record's 2%. The mutant survivors
are the two of R28 (the ``u_basis_hi`` write-data bit and
``!frames_done``).

Sign-off's figures against R28's:

.. list-table::
   :header-rows: 1

   * - Figure
     - R28
     - R33
   * - Setup at SS / TT / FF, ``func``
     - +2.1 / +151.1 / +213.2 ps
     - the same, on the same paths
   * - ``shift`` at SS; hold at SS / TT / FF
     - +371.6 ps; +5.7 / +11.2 / +6.0 ps
     - the same, on the same paths
   * - Worst slew at SS; port skew of ``core_clk`` at SS
     - 241.1 ps; 22.1 ps
     - the same
   * - Synthesized cells, cell area, wire length
     - 60,691, 10,851.3 um2, 6.607e5 um
     - the same
   * - IR drop, VDD / VSS
     - 1.40% (9.8 mV at ``output1525``, (2.13 um, 255.15 um)) / 0.78%
     - 1.40% (9.8 mV at ``input4``, (2.40 um, 255.15 um), 0.27 um
       east of R28's worst point in the same row) / 0.78%, at
       ``clkbuf_1_0_0_core_clk`` as in R28
   * - Power on the workload at TT
     - 41.60 mW (workload with east holds, 9,155.8 ns, 380.8 nJ)
     - 41.70 mW (clock 2.95, registers 5.16, combinational 13.27,
       memories 20.32, leakage 0.99), on the workload without east
       holds, 9,146.4 ns, 381.4 nJ
   * - Bench: pairs a cycle, fold rate
     - 0.6667, 1.0000
     - 0.6667, 1.0000

``make integration-figures`` on R33's build and sign-off report (15:20 to
15:26) found every figure, and every figure that the integration guide
gives for ``sfe`` equals R33's print except the power, the workload's
length and the VDD rail's worst point; the guide now names R33 for them.
``scripts/layout_picture.py`` drew R33's final DEF into a picture that is
byte for byte ``r28_routed.png``, so no new picture was committed.

After R33's release sign-off, ``signoff run signoff/sfe.toml --record
--out build/signoff/sfe-record`` on R33's build, in its clone, under the
machine lock from 15:19:15 to 15:45:42, gave ``SIGNOFF PASS sfe: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` with the same figures, and wrote R33's figures into the ``sfe``
rows of ``runs/signoff.csv``. One of them changed: power, from 41.5954 mW
to 41.7004 mW.

R34: ``sfe_1g2`` to its tree
----------------------------

R34 is ``make LEVEL=sfe_1g2 NUM_CORES=8 build/sfe_1g2/4_cts.odb`` in R32's
clone (``f9dd095``), from an empty build of that level, from 07:21 to
08:13 beside R33's repair stage, at the lowest claim on memory. It
repeated R30's tree to the figure::

    After the tree and its repair (R34)
      slow: setup WNS -3.9 TNS -6.4, hold WNS 13.0 TNS 0.0
      fast: setup WNS 140.2 TNS 0.0, hold WNS 6.4 TNS 0.0

Its 3,914 port registers of ``core_clk`` arrive at a mean of 393.0 ps,
from 380.4 to 410.3 ps, none beyond 41.7 ps of the mean. It stopped there
by its target.

R35: ``sfe_1g2``'s route stage, stopped
---------------------------------------

R35 is ``make LEVEL=sfe_1g2 NUM_CORES=8 build/sfe_1g2/5_route.odb`` in the
clone of R33's sign-off (``0167e05``, the flow of ``baa60a0``), on R34's
build. It took the machine lock at 15:45:42, after R33's record run. Global
routing had no overflow (812,460 um of wire), and its repair saved the
database at 16:05::

    After global routing (R35)
      slow: setup WNS -21.5 TNS -123.3, hold WNS -6.1 TNS -36.3
      fast: setup WNS 143.3 TNS 0.0, hold WNS -2.1 TNS -4.8
    After repair at global routing (R35)
      slow: setup WNS -2.5 TNS -4.2, hold WNS 10.2 TNS 0.0
      fast: setup WNS 143.4 TNS 0.0, hold WNS 6.7 TNS 0.0

Detailed routing's first pass took 86 minutes (11 h 12 min of processor
time, peak 26.6 GB) and ended with 19,574 violations; until 17:10 it
shared the machine with trial T15's sign-off run, two dry runs of CI and
the speed grade's rate probe. Its second pass, alone on the machine, stood at 30% and
14,211 violations after 39 minutes and reported nothing more in the next
30. At that rate the stage would not have ended in the session's time, so
R35 was stopped at 18:41, in that pass. Nothing of the route stage was
saved: ``5_1_grt.odb`` holds its global route and repair, but the stage
is redone as a whole. For comparison, ``sfe``'s whole detailed routing in
R33 took about 93 minutes on this machine with five passes (R33: route
stage).

Open
----

- ``sfe3``'s VSS drop of 2.91% leaves the chip 0.09 points of the 3%.
  Its cause is the placement of the challenge's input buffers (trial
  T15); keeping them off the west end of the top cell row, or a grid
  change there, and a new layout would be needed to give the chip more,
  and neither has been run.
- ``sfe_1g2`` is still at its tree (R34, repeating R30). Its route stage
  (R35) was stopped in detailed routing's second pass; its detailed
  routing is far slower than ``sfe``'s on this machine, and the cause has
  not been found.
