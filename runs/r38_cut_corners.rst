Run R38: V1 and V2 cuts kept 27 nm apart corner to corner
===========================================================

The fault
---------

R36's and R37's GDS hold 2,005 V1 and 10,564 V2 pairs of cuts on diagonal
neighbour points of the 36 nm grid, 25.5 nm apart corner to corner (``make
check-cut-spacing``, ``r37_tip_patches.rst``). The design rule manual
(section 3.13) asks 27 nm between cuts on parallel tracks that are not
aligned (V1.S.1). The technology LEF gives V1 and V2 only ``SPACING 0.018``,
so the router held 18 nm in any direction. In 1,835 of the V1 pairs one cut
is drawn inside a flop's own layout; the rest are pairs of routed vias.

The mend
--------

``flow/cut_corners.tcl`` adds one cut spacing rule to V1 and V2 of the
loaded technology before pin access, the same as LEF 5.8's ``SPACING 0.027
ADJACENTCUTS 1 WITHIN 0.027 NOPRL``: cuts that do not face each other keep
27 nm, while cuts that face each other keep the LEF's 18 nm. No file of the
kit or the platform is read differently. The database keeps the rule, so
the repair stage's routing holds it too.

The rule was first tried on the flow's example design ``gcd`` (4 threads,
routed from its global route): the router's diagonal pairs went from 3 V1
and 59 V2 to none, with no router violation left and under 1% more wire
and vias (764 against 758 um, 3,004 against 2,982 vias). OpenROAD's own DRC
check with the rule flagged all 199 pairs that the cut check finds in a
15 x 15 um window of the release build's final database (R37's cuts,
which are R36's), the flops' cuts included, and none without it. Setting the layers' plain spacing to 27 nm had no effect on the
router, and a LEF 5.8 spacing table could not be filled from Tcl.

R38
---

R38 is R36's build up to the clock tree, copied to a build of its own and
taken on from the route stage with ``make signoff LEVEL=sfe NUM_CORES=8
SIGNOFF_ARGS=--release MACHINE_LOCK=`` in a clone of ``11df579`` with the
rule committed on top (the flow of ``f90ea6d``), started at 15:31 UTC on
2027-01-01 beside R37's back-end checks and sign-off (``Stamp build/sfe/stamps/route.sum changed`` and the
stages after it only). The route stage::

    V1: cuts kept 27 nm apart corner to corner
    V2: cuts kept 27 nm apart corner to corner
    After repair at global routing
      slow: setup WNS 0.1 TNS 0.0, hold WNS 12.4 TNS 0.0
      fast: setup WNS 202.3 TNS 0.0, hold WNS 9.1 TNS 0.0
    detailed routing: 19,306 violations after the first pass (R36: 14,033),
      3,307 after the second (R36: 1,323), 2,693, 109, 11, 1, 1, 0;
      2 h 0 min (R36: 1 h 29 min)
    After detailed routing, extracted (R36: -15.6 / -44.6, hold -6.5 at FF)
      slow: setup WNS -27.5 TNS -156.6, hold WNS 3.6 TNS 0.0
      fast: setup WNS 204.8 TNS 0.0, hold WNS -8.1 TNS -39.7

The route stage's database, written as DEF and streamed by
``scripts/def_to_gds.py``, passes the cut check over the whole die::

    V1: 2689177 cuts, 0 pairs under 18 nm facing, 27 nm corner to corner (30 nm with no end-cap)
    V2: 385480 cuts, 0 pairs under 18 nm facing, 27 nm corner to corner (30 nm with no end-cap)
    CUT SPACING PASS (sfe): 3295005 cuts on V1 to V9, whole die, no pair under its rule

and the metal gap check finds 14 M4.S.3 gaps (17 to 35 nm) at the rail
stack pads and none on the other layers; the tips stage patches those after
the hold stage.

The repair stage (``flow/eco.tcl``) began at 18:08::

    Before the repair, extracted
      slow: setup WNS -27.5 TNS -156.6, hold WNS 3.6 TNS 0.0
      fast: setup WNS 204.8 TNS 0.0, hold WNS -8.1 TNS -39.7
    After the repair, before routing
      slow: setup WNS 30.5 TNS 0.0, hold WNS 8.3 TNS 0.0
      fast: setup WNS 214.5 TNS 0.0, hold WNS 8.0 TNS 0.0
    Cells added: 873; cells resized or moved: 380
    detailed routing: 19,824 violations after the first pass, 3,623 after
      the second (R36: 1,422), 2,918, 147, 3, 0
    After the repair and routing, extracted (R36: -1.9 ps at SS)
      slow: setup WNS -19.2 TNS -32.2, hold WNS 1.8 TNS 0.0
      fast: setup WNS 211.5 TNS 0.0, hold WNS 4.2 TNS 0.0

The figures before routing are estimates on the route stage's extracted
wires; R36's repair stage went from +33.4 ps there to -1.9 ps once
routed again. The hold stage's setup pass then swapped four cells to a
lower threshold voltage, and 13 more for hold::

    u_fold/_2185_: XOR2x2_ASAP7_75t_R to XOR2x2_ASAP7_75t_L on the path to
      u_mul_pool/multiplier[1].operand_b_q[110]/D (-19.2 to -2.1 ps)
    u_fold/_2182_: ... operand_b_q[113]/D (-12.9 to 3.9 ps)
    u_ingress/wire17768: BUFx10_ASAP7_75t_R to BUFx10_ASAP7_75t_L ... operand_b_q[110]/D (-2.1 to 17.1 ps)
    After the threshold voltage swaps
      slow: setup WNS 3.9 TNS 0.0, hold WNS 6.2 TNS 0.0
      fast: setup WNS 211.5 TNS 0.0, hold WNS 6.1 TNS 0.0
      typical: setup WNS 140.8 TNS 0.0, hold WNS 10.0 TNS 0.0

R37 stands at +4.0 ps of setup and +10.4 and +6.1 ps of hold at the same
stage. The tips stage began at 20:28. R38 went on after this record was
written, and none of its later figures (the tips stage, the final
database, the back-end checks and sign-off) is in it; R38 is not signed
off.
