Runs R32 and R33: the mended ring node laid out again on a new machine
=====================================================================

The machine was replaced before this session, and every build was lost with
the old one, R31's among them. R32 (``sfe3``) and R33 (``sfe``) lay the
mended RTL out again from empty builds, in one fresh clone of ``c89a0fe``
(the RTL, constraints and flow of ``baa60a0``; later commits changed the
bench, documents and records only), at ``NUM_CORES=8``:

- R32: ``make LEVEL=sfe3 NUM_CORES=8 build/sfe3/6_final.odb
  build/sfe3/6_final.gds``, from 20:13, stopped at 02:20 after its repair
  stage;
- R33: ``make LEVEL=sfe NUM_CORES=8 build/sfe/4_cts.odb``, from 20:14.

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

R33 stopped at its tree by its target: the machine lock lets one route
stage run at a time, and ``sfe3``'s route and repair stages took the
session's machine time.

Open
----

- On this machine ``sfe3`` from an empty build takes about eight and a half
  hours to sign-off (to the tree 1 h, route stage 2 h 40, repair stage
  about 3 h, then the hold stage, views, checks and sign-off), longer than
  a session. It signs off in a session only when its build survives into
  the next one, or from a later stage saved in it.
- R33 (``sfe``) has to be taken on from its tree before sign-off's
  gate-level simulation and power can read the new workload run at ``sfe``.
