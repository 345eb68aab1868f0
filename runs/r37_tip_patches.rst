Run R37: M4 wire tips patched beside the rail stack pads
========================================================

The fault
---------

R36's GDS holds 21 M4.S.3 gaps over the whole die (``make
check-metal-gaps``): a signal wire's tip stands 1 to 35 nm along M4 from the
tip of a rail stack's 160 x 24 nm M4 pad, 42 nm across, with no shared run,
where the design rule manual (section 3.14) asks 40 nm. The pads sit on the
rails, off M4's track grid, and the router holds only its own spacing
rules against them. Sign-off's DRC read none of these places. Routing the
21 nets again with obstructions over the pads did not converge on R36
(``r36_cut_spacing.rst``).

The mend
--------

A tips stage between the hold stage and finish (``flow/tips.tcl``,
``f130af7``) streams the database with ``scripts/def_to_gds.py``, and
``scripts/tip_patches.py`` measures M4 and M5 as the metal gap check does.
At each gap between a signal wire's tip and a supply shape's tip, the
signal wire is lengthened on its own track from 24 nm inside its end to
44 nm past the pad's tip, so that the two share the 44 nm of run that
M4.S.5 asks instead of standing tip to tip. A patch must keep 40 nm along
the track and 24 nm across it from every other shape and patch, or the gap
is left and printed. The stage adds each patch to the net's wire as a
routed path of the layer's width, streams and measures again, and stops if
any tip still wants a patch. No cell or other wire moves, so timing is
unchanged to the picosecond. ``make test-tip-patches`` (a CI step) draws
wires short of a pad's tip on either side, one 40 nm off, a shape in the
patch's way and a gap between two signal wires.

R37
---

R37 is R36's build taken on from its hold stage with ``make signoff
LEVEL=sfe NUM_CORES=8 SIGNOFF_ARGS=--release`` in a fresh clone of
``f130af7``, started at 15:06 UTC on 2027-01-01, after ``make tips``
(``Stamp build/sfe/stamps/tips.sum changed``; every earlier stamp was
kept). The clone was brought to ``11df579`` while the finish stage ran, so
the back-end checks ran the cut check that reads end-caps; no stage input
changed between the two commits. The tips stage (``5_tips.log``, about a
minute)::

    M4: 21 gaps under their rule, 21 patched
    Patched basis_write_data[126] on M4 from (23272, 97392) to (23341, 97416)
    ...
    Wire tips patched: 21
    M4: 0 gaps under their rule, 0 patched

Finish::

    Final timing with extracted parasitics
      slow: setup WNS 4.0 TNS 0.0, hold WNS 10.4 TNS 0.0
      fast: setup WNS 205.6 TNS 0.0, hold WNS 6.1 TNS 0.0

``runs/r37_m4_tip_patched.png`` shows the window of ``r36_m4_tip_gap.png``
(x = 12.45 to 12.95 um, y = 156.25 to 156.48 um; M4 blue, V3 orange, V4
red) in R37's GDS: both wires now run 44 nm along the pad's ends.

The back-end checks::

    METAL GAPS PASS (sfe): M2, M3, M4, M5, M6, M7, M8, M9 merged over the whole die, no gap under its rule
    V1: 2690984 cuts, 2005 pairs under 18 nm facing, 27 nm corner to corner (30 nm with no end-cap),
        of which 2005 between end-capped cuts meet 23 nm
    V2: 398670 cuts, 10564 pairs under 18 nm facing, 27 nm corner to corner (30 nm with no end-cap),
        of which 10564 between end-capped cuts meet 23 nm
    CUT SPACING FAIL (sfe): 12569 crowded pairs or odd cuts among 3305814 cuts

Every other back-end check passed, as in R36. In 1,835 of the V1 pairs
one cut is drawn inside a flop's own layout (the kit's flops carry V1 and
M2 of their own) and the other is a routed via; the other 170 V1 pairs and
every V2 pair are two routed vias (read from the GDS's cell hierarchy at
each pair's two cuts). Every pair meets V1.S.2's 23 nm between end-capped
cuts and breaks V1.S.1's 27 nm between cuts on parallel tracks that are not
aligned; it stays a listed miss.

Sign-off, ``signoff run signoff/sfe.toml --release`` (``make signoff``),
from 15:40 to 16:11 UTC::

    PASS  drc          3 of 3 items passed, 1026 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
            note: 22498 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1218 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal R36's (``r36_cut_spacing.rst``) but for the wire, 660,917
um against 660,915 um: setup +3.99 ps at SS in ``func``, hold +9.0, +12.1
and +6.1 ps at SS, TT and FF, IR drop 1.4174% on VDD, 41.71 mW, clock skew
45.9 ps, port skew 24.8 ps, cell area 10,852 um2. The record compared is
R36's ``sfe`` rows. On the same 68 windows sign-off's deck drew 11 M4.S.3
and 9 M4.S.4 markers on R36's GDS (its ``--record`` run) and none on R37's;
both rules are among those that stock blocks break, which sign-off does not
judge. ``make signoff`` itself ended with status 2, from the failed cut
check.

.. list-table::
   :header-rows: 1

   * - Figure
     - R36
     - R37
   * - M4.S.3 gaps over the whole die
     - 21 (1 to 35 nm against 40)
     - 0
   * - V1 and V2 corner pairs under 27 nm (all 25.5 nm, both cuts end-capped)
     - 2,005 and 10,564
     - 2,005 and 10,564
   * - Setup at SS, hold at SS and FF (finish)
     - +4.0, +10.4, +6.1 ps
     - +4.0, +10.4, +6.1 ps

Sign-off's DRC on more windows
------------------------------

Sign-off's DRC draws its 68 windows of 10 um at random, and ``--seed``
draws others. On R37's GDS it was run again with seeds 1 to 15
(``signoff run signoff/sfe.toml --only drc --seed N -j 2 --out
build/signoff/drc-seedN``, three at a time beside run R38, about 41 minutes
each). Every run gave ``PASS  drc  3 of 3 items passed`` with no judged
violation, and 21,617 to 23,180 markers in 15 to 19 rules that stock blocks
break too. With the first draw they cover 229 of the die's 338 windows (read
from the windows' clipped GDS): every window above y = 100 um but 12, and
33 of the 130 below it, where the six memories stand (y = 15.1 to 99.1 um). The other 109 windows were
not read by the deck; the whole-die cut and metal gap checks cover them for
spacing only.
