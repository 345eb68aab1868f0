Estimate against extraction on run R4
=====================================

Run R4's route stage repaired setup on the global route estimate to
+1.5 ps at SS, and the extracted wires of the same routes put setup at
-72.9 ps. This record compares the two net by net on R4's routed database
(``5_route.odb``, which holds the global route guides) against R4's
``6_final.spef``, which was extracted from the same routes, the final stage
having only added fill. It proposes estimate settings in ``flow/rc.tcl``
and gives the slack gap that is left for a setup margin.

Method
------

``scripts/rc_correlation.tcl`` loads a database as ``flow/load.tcl`` does,
at the slow corner alone, and either reads a SPEF file or runs
``estimate_parasitics -global_routing`` from the guides in the database
(optionally after sourcing a settings file). It writes the estimate as SPEF,
the worst 300 setup paths of each group as JSON, the paths to a given list
of endpoints, and the arrivals and slews of a given list of nets.
``scripts/rc_correlation.py`` draws the random net sample (1,000 nets,
seed 4) and compares the SPEF files, the routed wires of the DEF and the
guides net by net, and the sessions' paths stage by stage. Ratios are
estimate over extraction. The slack gap is the estimate's slack less the
extracted slack at the same endpoint, so a positive gap is an optimistic
estimate. Each session was run in the ORFS environment with
``CORNERS=slow`` and a results folder of its own that held copies of R4's
files, for example::

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=<own> \
      RESULTS_DIR=<own copy> LOG_DIR=<own> REPORTS_DIR=<own> OBJECTS_DIR=<own> \
      NUM_CORES=4 CORNERS=slow run RUN_SCRIPT=$PWD/scripts/rc_correlation.tcl \
      RUN_LOG_NAME_STEM=corr_proposed PROJECT_DIR=$PWD CORRELATION_DATABASE=5_route.odb \
      CORRELATION_PARASITICS=estimate CORRELATION_RC=$PWD/flow/rc.tcl \
      CORRELATION_OUTPUT=<own>/proposed CORRELATION_PATHS=300 \
      CORRELATION_NETS=<sample> CORRELATION_ENDPOINTS=<extracted worst 300>
    python3 scripts/rc_correlation.py compare --def 6_final.def --guides route.guide \
      --extracted <own>/extracted --extracted-spef 6_final.spef \
      --estimate platform <own>/platform --estimate proposed <own>/proposed \
      --sample <sample>

The sessions reproduce both of R4's figures exactly::

    Correlation session: extracted parasitics on 5_route.odb
    Setup at SS: WNS -72.9 ps, TNS -260.0 ps
    Correlation session: estimate parasitics on 5_route.odb
    Setup at SS: WNS 1.5 ps, TNS 0.0 ps

Each session took about 40 s and 1.6 GB.

Diagnosis
---------

The routes follow the guides closely. Over the whole design the routed wire
is 662,113 um against 657,111 um of guide, and the layer shares agree
within 1.7 points (M2 12.9% routed against 14.6% guided, M5 25.1% against
25.5%, M7 4.6% against 4.6%). On the 1,500 nets of the 300 worst extracted
paths they agree within 0.6 points. So the estimate does not assume the
wrong layers. Via resistance does not differ either: the rules hold none,
and a fit of R4's extracted resistance gives 17.4 to 17.7 ohm a cut on V1
to V3, 12.2 on V4 and V5 and 8.5 on V6, which are the platform's settings,
so extraction takes them from the same ``set_layer_rc -via`` values as the
estimate. The clock wire setting of ``flow/cts.tcl`` (``set_wire_rc -clock
-layer M5``) applies only to that stage's placement estimate and takes no
part in the global route estimate.

The platform's layer values are an average from other designs, and they
miss R4's extraction in both directions. Resistance on M2 and M3 is 46.2
and 36.3 ohm/um against the rules' 29.7 and 31.3, which R4's extraction
matches, so on typical paths the estimate is slow. The clock nets are
over-read as well (total resistance 1.24 times, and the 50 clock nets with
a non-default rule 1.34 times in capacitance, since the estimate does not
know their double spacing), which makes the clock latency about 26 ps
longer. On the 126 of the worst 300 paths that start at a port, whose
budgets count from the clock arrivals, the estimate is 22 ps pessimistic.
Capacitance is close on average: on sampled nets over 20 um the ratio is
0.967 (10% to 90%: 0.831 to 1.171).

The miss comes from the other end of that spread. The worst extracted paths
run from ``u_twiddle/read_high_q`` to the operand registers of multiplier
0, through one-times gates that each drive about 100 um of M5 and M7 in a
dense bundle, where 80% of the wire capacitance couples to the neighbours::

    u_twiddle/_1500_/Y (AO21x1_ASAP7_75t_R) net u_twiddle/_0561_: stage 151.3 against 218.4 ps,
      slew 281 against 436 ps, load 17.9 against 27.4 fF; wire 16.4 against 26.0 fF (81% coupling),
      104 um (M3 1 M4 1 M5 32 M6 6 M7 63)
    u_twiddle/_1476_/Y (AO21x1_ASAP7_75t_R) net u_twiddle/_0545_: stage 150.4 against 190.0 ps,
      slew 278 against 371 ps, load 17.5 against 22.8 fF; wire 16.1 against 21.4 fF (83% coupling),
      93 um (M5 89 M6 3)

These wires see 0.20 to 0.25 fF/um, near the rules' figure for a wire
with both neighbours at minimum spacing (M5 0.227, M7 0.238 fF/um), while
the platform estimates M7 at 0.147. At the worst endpoint
(``u_mul_pool/multiplier[0].operand_a_q[108]``) the estimate reads +32.8 ps
against -72.9 ps extracted, a gap of 105.7 ps. So the route stage's repair
worked on paths that were already safe and left these x1 drivers on their
long wires.

Fix
---

``flow/rc.tcl`` sets each routing layer's resistance to the rules' figure
and its capacitance to the extracted wire capacitance per um of guide of
R4's 79,678 signal nets, a least-squares fit with a term for each pin
that two random halves of the nets reproduce within 0.01 fF/um (M2 0.169,
M3 0.157, M4 0.197, M5 0.174, M6 0.158, M7 0.178). It comes from
``python3 scripts/rc_correlation.py fit --def 6_final.def --guides
route.guide --spef 6_final.spef`` on R4's files. It restates the platform's via resistance, which must
stay equal to the platform's because extraction reads it too. It is meant
to be sourced after the platform's ``setRC.tcl``; with it, ``set_wire_rc
-clock -layer M5`` in the tree stage picks up the new M5 values.

A second trial set M4 to M7 to the rules' values with both neighbours at
minimum spacing. It covered the bundle (gap at most +9.5 ps) but read the
whole design slow, with an estimated WNS of -91.9 ps and TNS of -6,241 ps
against the extracted -260 ps, so the repair would have worked on
thousands of safe paths. It was not kept.

=====================================================  =========================  =========================
R4 at SS, worst 300 extracted endpoints, median        Platform (``setRC.tcl``)   Proposed (``flow/rc.tcl``)
(10% to 90%)
=====================================================  =========================  =========================
Estimated WNS (extracted -72.9 ps)                     +1.5 ps                    +0.7 ps
Slack at the worst extracted endpoint                  +32.8 ps                   +5.5 ps
Wire capacitance ratio, nets of the worst paths        1.013 (0.825 to 1.858)     1.016 (0.832 to 1.782)
Wire capacitance ratio, sampled nets over 20 um        0.967 (0.831 to 1.171)     0.981 (0.840 to 1.167)
Driver-to-load resistance ratio, worst-path nets       1.032 (0.832 to 1.390)     0.935 (0.688 to 1.206)
Stage delay ratio, worst paths                         1.023 (0.933 to 1.136)     1.018 (0.934 to 1.127)
Load slew ratio, worst paths                           1.037 (0.843 to 1.229)     1.030 (0.845 to 1.220)
Wire delay ratio, sampled nets (STA)                   0.927 (0.686 to 1.151)     0.808 (0.613 to 0.991)
Slack gap, median                                      -18.2 ps                   -16.5 ps
Slack gap, 95% point                                   41.6 ps                    32.8 ps
Slack gap, largest                                     105.7 ps                   78.4 ps
Slack gap on the 14 failing endpoints, median, max     41.6 ps, 105.7 ps          30.0 ps, 78.4 ps
Clock nets, resistance ratio                           1.24                       1.08
Clock nets with a non-default rule, capacitance ratio  1.34                       1.36
=====================================================  =========================  =========================

The stage figures count the 250 (platform) and 241 (proposed) of the 300
paths that run through the same pins under both parasitics. The
resistance now reads 7% under the extracted driver-to-load resistance
instead of 3% over it, and the sampled wire delays read 19% short, so the
platform's high M2 and M3 resistance had partly stood in for the
resistance that extraction adds beyond the wire itself.

Because the capacitance values are fitted on R4, the same comparison was
run on run R6's routes (``5_eco.odb``, routed again after the repair of
R4's extracted wires, against R6's ``6_final.spef``, which reproduces
-14.4 ps). There the proposed settings changed little: the median gap
went from -19.4 to -17.5 ps, the 95% point from 28.1 to 28.6 ps and the
largest gap from 100.0 to 102.5 ps, again on a ``u_twiddle/read_high_q``
path.

Residual
--------

With the proposed settings, slack from the estimate still sits above
extraction by up to 78.4 ps on R4 and 102.5 ps on R6, and nearly all of
the large gaps are on the twiddle bundle. The figure was taken as the slack
gap at each of the 300 worst extracted endpoints at SS, with the paths
split by whether they pass a ``u_twiddle`` cell:

===================================================  ===============  ===============
Slack gap, proposed settings                         R4               R6
===================================================  ===============  ===============
Paths through ``u_twiddle`` (R4 29, R6 14), largest  78.4 ps          102.5 ps
Every other path (R4 271, R6 286), 95% point         21.7 ps          21.3 ps
Every other path, largest                            40.2 ps          28.6 ps
===================================================  ===============  ===============

A setup margin of 40 ps on the global route estimate covers every path
outside the twiddle bundle in both runs. The bundle needs up to about
100 ps, which no flat margin at 937.5 ps should carry, so those nets need
their drivers sized or their wires buffered for the coupling (for example
by a wire length or capacitance limit in the route stage's repair), or they
must be left to the repair on the extracted wires.

In the flow
-----------

The route stage sources ``flow/rc.tcl`` after loading its database, and so
does the repair stage for the nets that it changes; the placement and
clock tree stages keep the platform's values. Release run R7 (``37d5620``,
``runs/r7_release.rst``) is the first run with it, on a changed netlist (16
beat select copies) and a trimmed clock tree, so its figures compare the
whole flow, not the settings alone::

    After repair at global routing
      slow: setup WNS 3.6 TNS 0.0, hold WNS 17.5 TNS 0.0
    After detailed routing, extracted
      slow: setup WNS -0.8 TNS -0.8, hold WNS 16.9 TNS 0.0

=======================================  =============  =============
Setup at SS, route stage                 R4             R7
=======================================  =============  =============
Global route estimate after its repair   +1.5 ps        +3.6 ps
Extracted after detailed routing         -72.9 ps       -0.8 ps
Gap                                      74.4 ps        4.4 ps
Endpoints failing when extracted         14             1
=======================================  =============  =============

The repair stage on R7 then timed the nets that it changed on the estimate
with a 40 ps setup margin. It reached +17.7 ps (its worst endpoint,
``u_round_ctrl/north_chal_ready``, is held by its port budget) and the
extracted routes after it read +10.6 ps.

Not checked
-----------

- R4's routes were not built again with the proposed settings, so the gap
  of R7 above mixes the settings with the other changes of that run.
- The fast corner, hold and the placement estimate (``set_wire_rc``) were
  not compared.
- The clock nets with a non-default rule stay over-read by about a third in
  capacitance, because ``set_layer_rc`` sets no separate clock value. The
  resulting clock latency error (about 26 ps at SS) was not corrected.
- Paths are matched by endpoint and by their load pins, not by their rise
  and fall transitions. A few stages (``u_ingress`` OAI22 gates driving
  ``next_beat``) differ by 35 ps in delay at equal loads, which was not
  explained.
- R6's layer shares were compared against R4's guide file, since R6's
  guides were not written out, so only R6's slack and capacitance figures
  are quoted.
