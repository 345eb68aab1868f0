Run P1: first placement of the full design
===========================================

The first synthesis of the full RTL at MULTIPLIERS = 3 was taken through the
floorplan, pins, scan-flop swap, power grid, global placement and timing
repair at placement (``make place``, eight threads). The floorplan script
sized the die from this synthesis at 53% utilization.

==========================  =======================================
Synthesized cells           73,057 (logic 10,295.6 um2)
Memories                    six, 8,426.9 um2
Die                         133.65 um x 267.30 um (35,725 um2)
Core utilization            53.0% at the floorplan
Placed WNS at SS            -270.4 ps
Placed TNS at SS            -1,863 ns
Failing endpoints           1,596
==========================  =======================================

.. image:: p1_first_placement.png
   :width: 240

The picture colours cells by unit: the multipliers M0 (red, lowest), M1
(orange) and M2 (olive), the ingress (blue) along the west edge, the leaf
packer (pink) and write-back (grey) along the east edge, and the six memories
(dark grey) across the south end.

Cause
-----

Failing endpoints were grouped by start and end point with OpenSTA on the
placed database (slow corner, placement parasitics)::

   958  -266.2  u_ingress/read_pointer_q -> u_mul_pool/multiplier[N].u_tower_mul
   337  -262.7  u_round_ctrl/round_streamed -> u_mul_pool/multiplier[N].u_tower_mul
    93   -57.5  u_round_poly/pending_q -> u_mul_pool/multiplier[N].u_tower_mul
    31  -260.9  north_chal_valid -> u_ingress/credits_left_q[N]
     1  -201.2  north_poly_ready -> u_round_ctrl/north_chal_ready
    38   -23.8  scan_en -> u_ring_node/ring_out_data[N] (SE pins)

The worst path runs from the ingress read pointer through four levels of
fan-out buffers (about 260 ps), the 4:1 buffer read mux (140 ps), the fold
pre-add XOR (95 ps) and the pool's operand mux (40 ps) into the multiplier's
first stage (470 ps), arriving at 1,146 ps against 880 ps required. The
multiplier alone leaves 314 ps of slack in that stage, so the cause is the
logic in front of it.

The second group starts at the north inputs, which arrive 515 ps into the
cycle. The challenge transfer started the round in the same cycle, so
``north_chal_valid`` drove the credit counters, round control and the
polynomial's product select.

Fix
---

The RTL gives each multiplier operand registers that are loaded in the cycle
before stage 1, so that stage 1 starts from registers with at most the fold
pre-add XOR in front. The north inputs go through at most one gate into
registers at the north edge, and the round starts from the registered
challenge transfer in the next cycle. The latencies at the ports stay at 4,
7 and 9 cycles.

Not checked in this run: hold, clock tree, routing, DRC and IR drop.
