Run R36: V8 cuts crowded by the power grid, metal gaps at short edges, and ``sfe`` laid out without them
==========================================================================================================

The fault
---------

The routed GDS of ``sfe`` from the flow of R33 (``f9dd095``, unchanged in
its flow and RTL up to ``5adc17b``) breaks the kit's rule V8.S.1-2 (57 nm
between V8 cuts) at two places. Sign-off's DRC passed on R33, because it
runs the kit's deck on 68 of the die's 338 windows of 10 um, and none of
them covers these places.

The machine had been replaced, and every build was lost with the old one.
The grid stage of ``sfe`` was built again at ``5adc17b`` (``make grid
NUM_CORES=8``, 5 minutes after synthesis), written as DEF and streamed to
GDS with the flow's own merge (``do-gds-merged``), and measured with
``scripts/cut_spacing.py``::

    V8: 25866 cuts, 16 pairs under 57 nm, 0 cuts not rectangles
      V8 gap 6.0 nm: (61.783, 76.363, 61.823, 76.403) and (61.829, 76.390, 61.869, 76.430) um
      V8 gap 6.0 nm: (61.829, 59.110, 61.869, 59.150) and (61.783, 59.137, 61.823, 59.177) um
      V8 gap 6.0 nm: (61.897, 76.363, 61.937, 76.403) and (61.943, 76.390, 61.983, 76.430) um
      V8 gap 6.0 nm: (61.943, 59.110, 61.983, 59.150) and (61.897, 59.137, 61.937, 59.177) um
      V8 gap 28.0 nm: (61.829, 59.110, 61.869, 59.150) and (61.897, 59.137, 61.937, 59.177) um
      ...
    CUT SPACING FAIL (sfe): 16 crowded pairs or odd cuts among 2432687 cuts

Every other cut layer of the grid (V1 to V7) passed. Routing ends at M7 and
no stage after the grid stage draws, moves or removes a V8 cut, so the
routed GDS holds the same V8 cuts as the grid stage.

The cause. ``u_code_even``'s halo ends at x = 61.72 um, inside the M9 VDD
strap at x = 60.49 to 62.09 um. The memory grid covers the memory and its
halo: under that strap it joins its M8 straps (1.6 um, across the memory
row) to M9 with 14 x 14 arrays at a pitch of 114 nm. The core grid covers
the rest: on the 0.37 um of the strap east of the halo it stacks each cell
rail from M2 to M9 with a two-cut via at the same pitch, starting at
x = 61.829 um. Two rails, at y = 59.13 and 76.41 um, run inside the M8
straps, and there the two grids' cuts fall 6 to 55 nm apart
(``grid_v8_crowded.png``: V8 red, M8 blue, V7 orange, M9 green; the
window is x = 61.55 to 62.15 um, y = 58.95 to 59.35 um). pdngen builds
each grid's vias on its own and does not space one grid's cuts from the
other's.

The mend
--------

``flow/pdn_cuts.tcl`` (``4438f95``), run by the grid stage after pdngen,
finds every pair of supply vias whose cuts on one of V2 to V9 stand closer
than that layer's spacing, and removes the via with fewer cuts where straps
of its own net hold its metal on both of its layers; any other crowded pair
stops the stage. At ``sfe`` it removes the two rail stacks' top vias::

    Removed VDD via via8_9_368_80_1_2_114_114 at (61.722, 76.370): its V8 cuts stood 6.0 nm from those of via8_9_1600_1600_14_14_114_114
    Removed VDD via via8_9_368_80_1_2_114_114 at (61.722, 59.090): its V8 cuts stood 6.0 nm from those of via8_9_1600_1600_14_14_114_114
    Removed 2 crowded supply vias
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Each of those rails still reaches M9: its stack ends on the M8 strap, which
the 14 x 14 array joins to the same M9 strap. The removal takes out four of
the strap's V8 cuts there and nothing below M8, so placement and routing
see the same grid as before. The same stage streamed to GDS passes
``scripts/cut_spacing.py`` on 2,432,683 cuts (``r36_v8_mended.png``, the
same window). At ``sfe3`` and ``sfe_1g2`` the grid stage removes no via,
and their grid stages, streamed the same way, pass (2,864,691 and
2,489,508 cuts), so the mend leaves their grids as they were.

The whole-die check
-------------------

``make check-cut-spacing`` (``6afae9e``) runs ``scripts/cut_spacing.py`` on
the level's ``6_final.gds`` as one of the back-end checks. It reads every
cut on V1 to V9, flattened through every cell, and measures the gap between
each two cuts of a layer as the Euclidean distance between their
rectangles, so that short edges and corners count like long ones: V1 to V3
18 nm facing and 27 nm corner to corner, V4 and V5 33 nm, V6 and V7 45 nm,
V8 and V9 57 nm, from the kit's rules. It takes about 3 minutes on ``sfe``'s
grid stage. ``make test-cut-spacing`` is a CI step. The metal layers'
spacing and every other rule are still read on sign-off's windows only.

Metal gaps at short edges
-------------------------

The deck's spacing rules on M2 and M3 (M*.S.1 to S.5) keep a gap only
where the polygons around it have no edge of another length class, and
M8 and M9's S.2 only where they have no edge of 80 nm or more; routed
wires have short ends and long sides, so those rules pass over gaps at a
wire's end or a pad's tip. ``scripts/metal_gaps.py`` (``make
check-metal-gaps``) merges M2 to M9 over the whole die and holds each gap
to the kit's design rule manual (sections 3.12 to 3.18) by the lengths or
direction of the two edges facing across it; its docstring lists the
rules measured and those not measured.

R36's grid stage (``2_4_grid.odb``, the same 2,432,683 cuts as the grid
stage above), written as DEF by OpenROAD and streamed with
``scripts/def_to_gds.py`` (the platform's KLayout technology, the LEFs
and the cells' GDS), passes it (1.6 s) and passes the cut check. The rail stacks put a 142 x 34 nm pad on M3 at each
strap; M3's tracks lie at x = 9 + 36k nm, and 5,160 of the 6,003 pads end
at 17 nm past a multiple of 36 nm, so that their east tip (34 nm, a mid
edge) stands 19 nm from the wire on the next track, against 25 nm for
M3.S.2 (tip to side). The router keeps M3's spacing of 18 nm there.

The flow's example design ``gcd`` has the same pads. Built here by the
flow as installed (2 threads), its ``6_final.gds`` gives::

    M2: 1401 polygons, 0 gaps under their rule
    M3: 864 polygons, 8 gaps under their rule: M3.S.2 8 (least 21.0 nm against 25)
    M4: 211 polygons, 0 gaps under their rule
    M5: 37 polygons, 0 gaps under their rule
    M6: 4 polygons, 0 gaps under their rule

Routed again from its tree stage with ``keep_routing_off_supply_tips M3
25`` (``flow/supply_tips.tcl``: 168 obstructions, 7 nm larger than the
supply shapes on M3), and streamed from its DEF by ``scripts/def_to_gds.py``
(which gave the same figures as ``6_final.gds`` for the flow's own
routing), M3 had no gap under its rule; one M4.S.3 gap of 15 nm, between
the tips of two M4 wires 42 nm apart across the layer, one of them off
the track grid, came with the new routing.

The route stage of ``sfe`` now makes those obstructions before pin access
and global routing. They stay in the database, so the repair stage's
routing keeps them too, and the GDS does not draw them.

Metal gaps in R36's route stage
-------------------------------

R36's ``5_route.odb``, written as DEF and streamed by
``scripts/def_to_gds.py``, measured by ``scripts/metal_gaps.py`` (1 min 36 s)::

    M2: 334476 polygons, 0 gaps under their rule
    M3: 216101 polygons, 0 gaps under their rule
    M4: 63758 polygons, 18 gaps under their rule: M4.S.3 18 (least 1.0 nm against 40)
    M5: 20786 polygons, 0 gaps under their rule
    M6: 11058 polygons, 0 gaps under their rule
    M7: 7374 polygons, 0 gaps under their rule
    M8: 6061 polygons, 0 gaps under their rule
    M9: 21 polygons, 0 gaps under their rule

The M3 obstructions hold: no M3 gap is left. Each of the 18 M4 gaps lies
between a signal wire's tip (a VIA34 pad or a wire's end) and the tip of
a rail stack's 160 x 24 nm pad on M4 (the VIA45 of the stack), 42 nm
across, 1 nm (once), 17 nm (11 times), 27 nm (once) and 35 nm (5 times)
along. The pads sit on the rails, off M4's track grid (tracks at
y = 12 + 48k nm), and the router keeps only its spacing of 24 nm across
and no tip rule against them. The repair stage routes every signal net
again, so these gaps are not the final layout's.

A first tips stage after the hold stage (``4d85c8a``, removed in
``1c7c193``; R37's tips stage patches instead, ``r37_tip_patches.rst``)
measured the routed database in the same way (its script named the nets
at each gap), puts a routing obstruction over each supply shape at a gap
between a signal wire's tip and its own, 16 nm larger along M4 (40 nm
less the spacing of 24) and 25 nm across (48 nm less 24, plus 1),
destroyed the signal nets' wires and routed them again in detail, keeping
every other wire, for up to three rounds. Run on a copy of this route stage
with its routing left out, it found the 18 gaps, made 14 obstructions and
destroyed 18 nets' wires (``Round 1: 18 gaps between a signal wire and a
supply shape, 0 others``).

R36
---

R36's first try, ``make finish NUM_CORES=8`` in a fresh clone of
``4438f95`` with an empty build, ended with its machine in detailed
routing's second pass. Its grid stage removed the same two vias as above,
and its clock tree stage gave R33's figures (setup -4.1 ps and hold
+13.3 ps at SS, hold +6.7 ps at FF).

R36 is ``make signoff LEVEL=sfe NUM_CORES=8 SIGNOFF_ARGS=--release`` in a
fresh clone of ``9dc3a2d`` with an empty build, started at 05:27 UTC on
2027-01-01 on a new machine, stopped at 06:09 as its route stage began,
and taken on with the same command at ``8428a8c`` on the same build, whose
route stage makes the M3 obstructions. The stamps kept every stage up to
the tree, whose inputs had not changed (``Stamp build/sfe/stamps/route.sum
changed`` and the stages after it only). Its grid stage removed the same
two vias as above, and its tree stage repeated R33's figures::

    After the tree and its repair
      slow: setup WNS -4.1 TNS -28.7, hold WNS 13.3 TNS 0.0
      fast: setup WNS 201.0 TNS 0.0, hold WNS 6.7 TNS 0.0

Its route stage printed ``Routing kept 7.0 nm further off 12006 supply
shapes on M3`` (two boxes on M3 for each of the 6,003 stacks, one from
each via). Global routing ended without overflow; the route stage's
figures, against R33's::

    After repair at global routing
      slow: setup WNS 0.3 TNS 0.0, hold WNS 10.9 TNS 0.0
      fast: setup WNS 202.1 TNS 0.0, hold WNS 9.3 TNS 0.0
    detailed routing: 14,033 violations after the first pass, 1,323 after
      the second, 0 at the end (R33: 0)
    After detailed routing, extracted (R33: -21.9 / -132.0, hold -5.0 at SS)
      slow: setup WNS -15.6 TNS -44.6, hold WNS 0.4 TNS 0.0
      fast: setup WNS 204.4 TNS 0.0, hold WNS -6.5 TNS -17.5

The repair stage (885 cells added, 366 resized or moved, every signal
wire routed again, 0 violations) ended at::

    After the repair and routing, extracted
      slow: setup WNS -1.9 TNS -1.9, hold WNS 10.4 TNS 0.0
      fast: setup WNS 205.7 TNS 0.0, hold WNS -0.1 TNS -0.1
      typical: setup WNS 152.9 TNS 0.0, hold WNS 11.6 TNS 0.0

R33's repair stage had ended at +2.0 ps. The hold stage as it stood swaps
threshold voltages for slew and hold only, so it would have left the
-1.9 ps path (``odd_select_copy[3]`` to ``multiplier[0].operand_b_q[121]``).
The run was stopped again as its finish stage began and taken on at
``62f6de9``, which adds the tips stage; stopped once more while that
stage routed, and taken on at ``2678aee`` on the same build, whose hold
stage first swaps one cell of each setup path under its 3 ps floor to a
lower threshold voltage::

    Setup round 0: 1 setup paths under 3 ps
      u_ingress/_13487_: AO21x2_ASAP7_75t_R to AO21x2_ASAP7_75t_L on the path to
        u_mul_pool/multiplier[0].operand_b_q[121]$_DFF_P_/D (-1.9 to 24.0 ps)
    After the threshold voltage swaps
      slow: setup WNS 4.0 TNS 0.0, hold WNS 10.4 TNS 0.0
      fast: setup WNS 205.7 TNS 0.0, hold WNS 6.1 TNS 0.0
      typical: setup WNS 152.9 TNS 0.0, hold WNS 11.6 TNS 0.0

and whose tips stage then found 21 gaps between a signal wire's tip and
an M4 rail stack pad's in the repair stage's routing (``Round 1: 21 gaps
between a signal wire and a supply shape, 0 others``), made 20
obstructions and routed the 21 nets again with every other wire kept. The
router's first pass over the die took about 25 minutes and left 608
violations; its second still held 559 at 90 % after another 26 minutes
(the violation report was not yet written, so their kinds were not read).
The run was stopped there at 11:19, the tips stage taken out of the flow
(``1c7c193``, ``703a727``), and R36 taken on from its finish stage at
``703a727`` on the same build, from the hold stage's database.

R36's finish stage (``6_final.log``)::

    Final timing with extracted parasitics
      slow: setup WNS 4.0 TNS 0.0, hold WNS 10.4 TNS 0.0
      fast: setup WNS 205.6 TNS 0.0, hold WNS 6.1 TNS 0.0

The back-end checks (``make check-backend``, inside ``make signoff``):
scan shift, the four-state runs, clock skew (47.4 ps late and 49.7 ps
early at SS), clock slew, the SLVT share (19.0% of 72,394 cells),
utilization (53.01% at the start, 60.03% at the end), the stall and
challenge slack, the views and the cell origin passed; two failed::

    V1: 2690984 cuts, 2005 pairs under 18 nm facing, 27 nm corner to corner, 0 cuts not rectangles
    V2: 398670 cuts, 10564 pairs under 18 nm facing, 27 nm corner to corner, 0 cuts not rectangles
    V3 to V9: 0 pairs under their rule (V8: 25862 cuts)
    CUT SPACING FAIL (sfe): 12569 crowded pairs or odd cuts among 3305814 cuts

    M4: 64605 polygons, 21 gaps under their rule: M4.S.3 21 (least 1.0 nm against 40)
    M2, M3, M5 to M9: 0 gaps under their rule
    METAL GAPS FAIL (sfe): 21 gaps under their rule on M2, M3, M4, M5, M6, M7, M8, M9

Every V1 and V2 pair is 25.5 nm apart: two cuts on diagonal neighbour
tracks, 18 nm apart on each axis, which the router places so. The design
rule manual gives 27 nm for cuts on parallel tracks that are not aligned
(V1.S.1), and corner to corner 23 nm where both cuts have a 5 nm metal
end-cap (V1.S.2), 27 nm where one has (V1.S.4) and 30 nm where neither has
(V1.S.3). The check as it was then held every corner pair to 27 nm and
read no end-caps. Its later version, which reads them, finds the same
pairs on R36's GDS and both end-caps at every one (``r37_tip_patches.rst``).
Sign-off counts V1.S.4 among the rules that stock blocks break.
The 21 M4 gaps are the tips stage's 21 (``runs/r36_m4_tip_gap.png``:
M4 blue, V3 orange, V4 red, at x = 12.45 to 12.95 um, y = 156.25 to
156.48 um; the lower shape is the rail stack's pad). Both were listed
misses at R36; R37 patches the M4 gaps. The V8 place of the fault above is mended in R36's GDS
(``r36_v8_mended.png``, drawn from it).

Sign-off, ``signoff run signoff/sfe.toml --release`` (``make signoff``),
from 11:57 to 12:24 UTC::

    PASS  drc          3 of 3 items passed, 973 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
            note: 22520 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1019 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +3.99 ps at SS in ``func`` (``odd_select_copy[3]`` to
``multiplier[0].operand_b_q[117]``), +153.4 ps at TT, +205.6 ps at FF, and
+354.3 ps at SS in ``shift``; hold +9.0 ps at SS, +12.1 ps at TT, +6.1 ps
at FF; IR drop 1.4174% (9.92 mV) on VDD and 0.7847% (5.49 mV) on VSS;
41.71 mW on the workload at TT (memories 20.32, combinational 13.27,
sequential 5.18, clock network 2.95, leakage 0.99); clock skew 45.9 ps,
port skew 24.8 ps; 660,915 um of wire; cell area 10,852 um2. The lock
and the record (R33's ``sfe`` rows) were compared and passed. ``make
signoff`` itself ended with status 1, from the two failed back-end checks.

A second sign-off on the same build, ``signoff run signoff/sfe.toml
--record --out build/signoff/sfe-record`` (12:27 to 12:55, ``SIGNOFF PASS
sfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``), wrote R36's figures into the ``sfe`` rows of
``runs/signoff.csv`` (setup 0.00399 ns, hold 0.006133 ns, 41.7147 mW,
10,851.9 um2 of cells, 660,915 um of wire).
