Run R12: cells of the final database by origin and stage
========================================================

R12's final database holds 470,664 instances. ``make cell-origin`` reads
the fourteen stage databases of a build folder, from ``1_synth.odb`` to
``6_final.odb``, in one OpenROAD session with one thread and the database
API only. It gives each instance of ``6_final.odb`` the stage from which it
is present in every later database, and an origin class from its instance
name. A cell that synthesis wrote is known by its name in ``1_synth.odb``.
Every other cell must match one of the name patterns below, matched against
the last level of its hierarchical name, because the resizer puts its
buffers inside the hierarchy of their loads (``u_writeback/hold21225``).

=============================  =========================================  =====================
Origin class                   Instance names                             Stage in R12
=============================  =========================================  =====================
Taps and end caps              ``TAP_TAPCELL_ROW_*``, ``PHY_EDGE_ROW_*``  power grid
Fill                           ``FILLER_*``                               final
Port buffers                   ``input<n>``, ``output<n>``                global placement
Scan port buffers              ``scan_input_buffer_*``,                   stitching
                               ``scan_output_buffer_*``
Design repair buffers          ``wire<n>``, ``load_slew<n>``              placement, stitching,
                                                                          route, repair
Setup repair buffers           ``rebuffer<n>``                            placement, clock
                                                                          tree, repair
Scan hold buffers, flow        ``scan_hold_<n>_<n>``,                     clock tree, route
                               ``route_scan_hold_<n>_<n>``
Hold buffers, resizer          ``hold<n>``                                clock tree, route,
                                                                          repair
Clock tree buffers             ``clkbuf_*``, ``clkload<n>``,              clock tree
                               ``delaybuf_<n>_*``
Clock balancing buffers        ``clock_balance_<n>_<n>_<n>``              clock tree
Memory clock drivers           ``*_clock_driver<n>``                      clock tree
=============================  =========================================  =====================

The scan stage destroys each plain flop and creates its scan twin under the
same name, so a synthesized cell whose master turns from a plain flop into
a scan flop is counted at the scan stage. Synthesized cells on a tie master
and on a block master (the fakeram_256x128 memories) have rows of their
own. R12 holds no cell named ``split*`` or ``clone*``, no antenna diode and
no tie cell added after synthesis. Such a cell, like any other name outside
the table, stops the script with an error until a class is given to it.

Hold buffers, the flow's and the resizer's, are also grouped by endpoint.
A buffer's end loads are the first pins past any chain of buffers that
follows it, and its source is the first driver before any chain of buffers
that leads to it. Each buffer is counted once, in the first group that fits
in this order:

1. Scan inputs: an end load is the SI pin of a scan flop.
2. Memory inputs: an end load is a pin of a memory.
3. Input ports: the source is an input port.
4. Output ports: an end load is an output port.
5. Register to register, by the unit (the first level of the instance
   name) that holds most of the end loads.

The script fails on a missing stage database, on an instance that fits no
class, on classes that do not add up to the database's own instance count,
on a hold buffer without a load, and on endpoint groups that do not add up
to the hold buffers.

The count
---------

R12 is the build of release 1.0 at commit ``1b2d420``. The target was run
from ``/work/main`` at ``4b8a5dc`` with R12's folder as ``BUILD``. The
table was written to a scratch folder through ``CELL_ORIGIN_REPORT``,
because R12's folder is kept unchanged. The run took 39 s::

    make cell-origin BUILD=/var/cache/sfe-r12-build/sfe CELL_ORIGIN_REPORT=<scratch>/cell_origin.txt

    Read 1_synth.odb              60686 instances,  60686 added, 0 removed, 0 turned scan
    Read 2_1_floorplan.odb        60686 instances,      0 added, 0 removed, 0 turned scan
    Read 2_2_pins.odb             60686 instances,      0 added, 0 removed, 0 turned scan
    Read 2_3_scan.odb             60686 instances,      0 added, 0 removed, 10501 turned scan
    Read 2_4_grid.odb             65424 instances,   4738 added, 0 removed, 0 turned scan
    Read 3_1_global_place.odb     67399 instances,   1975 added, 0 removed, 0 turned scan
    Read 3_place.odb              68893 instances,   1494 added, 0 removed, 0 turned scan
    Read 3_stitch.odb             68923 instances,     31 added, 1 removed, 0 turned scan
      removed _22_ (TIELOx1_ASAP7_75t_L)
    Read 4_cts.odb                84923 instances,  16000 added, 0 removed, 0 turned scan
    Read 5_1_grt.odb              85523 instances,    600 added, 0 removed, 0 turned scan
    Read 5_route.odb              85523 instances,      0 added, 0 removed, 0 turned scan
    Read 5_eco.odb                86218 instances,    695 added, 0 removed, 0 turned scan
    Read 5_hold.odb               86218 instances,      0 added, 0 removed, 0 turned scan
    Read 6_final.odb             470664 instances, 384446 added, 0 removed, 0 turned scan
    Classified all 470664 instances of 6_final.odb

    Cells of /var/cache/sfe-r12-build/sfe/6_final.odb by origin and by the stage that added them

    Origin                              synth         scan         grid global_place        place       stitch          cts          grt          eco        final     Total
    Synthesized logic and flops         50170        10501            -            -            -            -            -            -            -            -     60671
    Tie cells                               8            -            -            -            -            -            -            -            -            -         8
    Memories                                6            -            -            -            -            -            -            -            -            -         6
    Taps and end caps                       -            -         4738            -            -            -            -            -            -            -      4738
    Fill                                    -            -            -            -            -            -            -            -            -       384446    384446
    Port buffers                            -            -            -         1975            -            -            -            -            -            -      1975
    Scan port buffers                       -            -            -            -            -            9            -            -            -            -         9
    Design repair buffers                   -            -            -            -         1493           22            -           12          651            -      2178
    Setup repair buffers                    -            -            -            -            1            -            2            -           12            -        15
    Scan hold buffers, flow                 -            -            -            -            -            -         8512          272            -            -      8784
    Hold buffers, resizer                   -            -            -            -            -            -         5138          316           32            -      5486
    Clock tree buffers                      -            -            -            -            -            -         1107            -            -            -      1107
    Clock balancing buffers                 -            -            -            -            -            -         1235            -            -            -      1235
    Memory clock drivers                    -            -            -            -            -            -            6            -            -            -         6
    Total                               50184        10501         4738         1975         1494           31        16000          600          695       384446    470664

    Origin                           Cells   Area (um2)    Placed
    Synthesized logic and flops      60671       9495.5     60671
    Tie cells                            8          0.3         8
    Memories                             6       8426.9         6
    Taps and end caps                 4738        138.2      4738
    Fill                            384446      10882.1    384446
    Port buffers                      1975        144.6      1975
    Scan port buffers                    9          0.7         9
    Design repair buffers             2178        451.5      2178
    Setup repair buffers                15          1.1        15
    Scan hold buffers, flow           8784        640.4      8784
    Hold buffers, resizer             5486        399.9      5486
    Clock tree buffers                1107        264.7      1107
    Clock balancing buffers           1235        126.0      1235
    Memory clock drivers                 6          1.6         6
    Total                           470664      30973.4    470664

    Instances in 6_final.odb: 470664
    Placed instances without fill: 86218
    Standard cells without fill, taps, end caps and memories: 81474, 11526.2 um2
    Instances removed after they were added: 1

    Hold buffers by endpoint group

    Group                                             Flow   Resizer     Total
    Scan inputs                                       8784        87      8871
    Memory inputs                                        0      1002      1002
    Input ports                                          0      1516      1516
    Register to register, u_fold                         0       330       330
    Register to register, u_leaf_packer                  0        65        65
    Register to register, u_ring_node                    0        20        20
    Register to register, u_round_ctrl                   0       208       208
    Register to register, u_round_poly                   0       556       556
    Register to register, u_twiddle                      0       280       280
    Register to register, u_writeback                    0      1422      1422
    Total                                             8784      5486     14270

    Hold buffers with end loads or a source in more than one group: 1581
      input and register                              1516
      input and scan                                    34
      register and scan                                 31
    Register to register hold buffers with end loads in more than one unit: 0

    CELL ORIGIN PASS: 470664 instances classified, 14270 hold buffers grouped, table in <scratch>/cell_origin.txt

The standard cells, 81,474 and 11,526.2 um², are the figures of the SLVT
share check and of sign-off's ``cell_area_um2`` for R12. Every instance is
placed. The stage counts agree with the stage logs: the scan-input hold
rounds add up to 8,512 buffers at the clock tree stage and 272 in the route
stage, the resizer reported 5,138 and 316 hold buffers there, and the
design repair counts equal the logs' ``RSZ-0038`` lines (1,493, 22, 12 and
651). In the repair stage the resizer reported ``Inserted 1 hold
buffers``, although 32 ``hold*`` cells are new in ``5_eco.odb`` and its
iteration table shows 23 buffers by iteration 30. The message understates
the stage's hold buffers, so the database's count is the one to use.

What the counts say
-------------------

Hold buffers make up 14,270 of the 20,795 cells that were added to the
logic after synthesis (81,474 - 60,679 synthesized cells). The flow's own
scan-input buffers are the largest share. They sit on 5,496 of the 10,501
scan inputs, in chains of one to six buffers (3,148 scan inputs with one,
1,551 with two, 665 with three, 122 with four, 9 with five and one with
six). The resizer put 87 more on scan inputs whose driver also feeds
functional loads. These counts were read from the final database in a
separate OpenROAD session that is not part of the repository.

Of the resizer's 5,486 hold buffers, 1,002 end on memory inputs. They reach
753 memory pins, nearly all write data (``wd_in``) with some address and
write enable bits, and none of them also drives another group. A further
1,516 lie on paths from input ports to registers, and the register to
register buffers cluster in ``u_writeback`` (1,422) and ``u_round_poly``
(556). No register to register hold buffer ends in ``u_mul_pool``. Every register to register
buffer has its end loads in one unit.

Against R6's count by hand
--------------------------

The section "Cells added after synthesis" of the record "Run R6: the repair
of the routed wires with a 30 ps setup margin" counted 20,267 added cells
and 14,062 hold buffers. To check the script against it, the target was
also run on R6's stage databases, with its ``5_eco.odb`` linked as
``5_hold.odb`` because R6's flow had no hold stage. It classified all
472,669 instances and reproduced every figure of that table: 80,945 cells
and 11,450.0 um², 8,906 flow and 5,156 resizer hold buffers with the same
split by stage, 873 on memory inputs, 1,746 design repair buffers, 4
setup repair buffers and 1,358 balancing buffers. It also found the two
removed synthesized cells (``_22_`` at stitching and ``u_mul_pool/_3324_``
at the clock tree stage).

R12 added 528 cells more than R6:

==============================  ==========  ==========
Added cells                     R6          R12
==============================  ==========  ==========
Design repair, repair stage     223         651
Setup repair                    4           15
Scan hold buffers, flow         8,906       8,784
Hold buffers, resizer           5,156       5,486
Hold buffers on memory inputs   873         1,002
Clock balancing buffers         1,358       1,235
All added cells                 20,267      20,795
==============================  ==========  ==========

The synthesized netlist, the placement counts and the clock tree builder's
1,107 cells are the same in both runs. The repair stage's slew repair found
532 violations in R12 against 135 in R6, which fits its later target of
1 / 1.65 of the limit (``ee48fbd``), and its setup repair at a 40 ps margin
(``63d3212``) is the likely source of its 12 ``rebuffer`` cells. The 123
fewer balancing buffers fit the trimming of late clock branches after
balancing (``209fc40``). The shift
from the flow's scan hold buffers to the resizer's, and the 129 more
buffers on memory inputs, were not traced to a cause.

Failing inputs
--------------

The script was run on three bad inputs in a scratch folder whose stage
databases are links to R12's. In the first, a copy of ``6_final.odb`` had
``u_round_ctrl/_2800_`` renamed and a buffer ``spare_buffer`` added with
the database API::

    Read 6_final.odb             470665 instances, 384448 added, 1 removed, 0 turned scan
      removed u_round_ctrl/_2800_ (AO21x1_ASAP7_75t_R)
    Instances that fit no origin class: 2
      spare_buffer (BUFx2_ASAP7_75t_R), added at 6_final
      u_round_ctrl/spare_gate (AO21x1_ASAP7_75t_R), added at 6_final
    Error: cell_origin.tcl, 191 CELL ORIGIN FAIL: 2 instances of 6_final.odb fit no origin class
    make: *** [flow/backend.mk:125: cell-origin] Error 1

In the second, ``5_1_grt.odb`` was left out::

    Error: cell_origin.tcl, 36 CELL ORIGIN FAIL: missing stage database .../missing_stage/5_1_grt.odb
    make: *** [flow/backend.mk:125: cell-origin] Error 1

In the third, a copy of the script counted each tie cell twice, on R12's
own databases::

    Error: cell_origin_mutant.tcl, 201 CELL ORIGIN FAIL: the classes hold 470672 instances, 6_final.odb holds 470664

The checks on a hold buffer without a load and on the endpoint groups'
sum were not made to fail. No instance of R12 was left without a class.
