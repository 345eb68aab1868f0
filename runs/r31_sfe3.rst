Run R31: sfe3 on the mended ring node, from R29's tree
======================================================

R31 takes ``sfe3`` with the ring node's status mend on from R29's clock
tree. It is ``make signoff LEVEL=sfe3 NUM_CORES=8 SIGNOFF_ARGS=--release``
in R29's clone of ``baa60a0`` on R29's build, so the stamps of every stage
up to the tree matched and only the route stage and the stages after it
ran. Commits after ``baa60a0`` changed only documents and run records.

Route stage
-----------

The route stage held the machine lock from 03:25:03 to 06:12:30 (167
minutes). Detailed routing took 2 h 16 min (17 h of processor time, peak
33.3 GB) and ended with 0 violations after five passes (16,693, 1,549,
870, 20 and 0 violations). Global routing ended with no overflow. The
flow's lines::

    After global routing
      slow: setup WNS -29.5 TNS -457.9, hold WNS 3.1 TNS 0.0
      fast: setup WNS 187.1 TNS 0.0, hold WNS 1.0 TNS 0.0
    After repair at global routing
      slow: setup WNS 1.5 TNS 0.0, hold WNS 11.3 TNS 0.0
      fast: setup WNS 189.6 TNS 0.0, hold WNS 8.4 TNS 0.0
    After detailed routing, extracted
      slow: setup WNS -19.6 TNS -119.4, hold WNS 9.2 TNS 0.0
      fast: setup WNS 184.3 TNS 0.0, hold WNS -4.3 TNS -16.3

Against R22 (release 1.2, before the mend), the repair at global routing
ended at +1.5 ps (R22 +3.1 ps) and detailed routing read -19.6 ps at SS
(R22 -20.5 ps). The hold miss at FF after detailed routing is the repair
stage's to mend.

Beside the route stage ran the record run of R28 (``sfe``) and a CI dry
run of ``02cba28`` (``14 passed, 0 failed`` in 1,924 s), each with its
processes first in line for the kernel's out-of-memory killer. The
machine's used memory peaked at 48.2 GB at 04:18, and nothing was killed.

Repair stage and loss
---------------------

The repair stage started at 06:12. Before its repair it read -19.6 ps of
setup at SS and -4.3 ps of hold at FF; after the repair, before its
reroute, +36.3 ps at SS with hold +8.6 ps, +203.8 ps at FF with hold
+8.0 ps, and +144.2 ps at TT with hold +11.0 ps. Its detailed routing
started from 17,506 violations and reached 0 in its sixth pass over the
remaining tiles, the last line read at 08:50. The session ended there, and
the machine and R31's build were lost before the routed figures, the hold
stage, the views, the checks and sign-off were read. Run R32 lays ``sfe3``
out again from an empty build.
