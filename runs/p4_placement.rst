Run P4: placement with the committed flow scripts, two multipliers
==================================================================

P4 is ``make place`` at MULTIPLIERS = 2 on the same RTL as P3, with the flow
scripts as committed: soft blockages over the memory channels, port buffers
held at their pins during global placement, no threshold-voltage swaps in
placement repair (they ignored ``set_dont_use`` and had raised the SLVT share
to 24.4%), and ``scan_en`` held low by case analysis in ``func``.

==============================  ======================
Figure                          P4
==============================  ======================
Synthesized cells               58,972 (8,627.6 um2)
With scan flops                 10,493 flops, 9,392.6 um2
Placed cells (no taps)          62,141 (9,786.7 um2)
Die                             127.71 x 255.42 um
Utilization at the floorplan    52.95%
Placed WNS at SS                -18.5 ps
Placed TNS at SS                -240.1 ps (24 endpoints)
Hold before the clock tree      +17.2 ps at SS, -16.1 ps at FF
SLVT share                      21.1% of cells
Stall to every endpoint         +259.0 ps
Stall to clock gate enables     +357.1 ps
Challenge to its consumers      +697.9 ps
Floorplan and scan check        passed
==============================  ======================

.. image:: p4_placement.png
   :width: 200

The worst path runs from ``u_round_ctrl/state_q[1]`` through the round
control's decode to the ingress beat select, which is broadcast over 512
bits by a BUFx2 (26.9 fF, 151 ps slew), then through the ingress mux, about
130 ps of wire buffers, the fold pre-add XOR and the pool's AO22 into
``u_mul_pool/multiplier[0].operand_b_q``. A registered, replicated one-hot
select would remove it. The slack is within the target of about -47 ps, so
the RTL was left as it is for now.

P3 placed the same RTL at -7.6 ps with the flow scripts before these
changes. The runs were not repeated, so the effect of each change on slack
was not separated.

Not checked in this run: the clock tree, routing, DRC and IR drop.
