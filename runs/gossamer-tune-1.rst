gossamer second repair on the rerouted wires, sixth pass
=======================================================

The repair stage (``flow/scripts/route_repair.tcl``) sizes and buffers the routed top on its extracted wires and
then routes the whole top again from a new global route, since routing only its changed nets among the kept wires
did not converge (run ``gossamer-repair-3``). On the sixth pass the repair estimated -70.6 ps at SS and the
rerouted result read -199.2 ps (run ``gossamer-route-6``): the sizing was chosen for wires that the full route then
replaced. A new stage, ``tune`` (``flow/scripts/route_tune.tcl``, between ``repair`` and ``finish``), repairs the
rerouted database again and keeps its wires.

.. image:: images/gossamer-tune-1.png
   :width: 600

The final database after the stage's last run (Vt swaps alone), with its 9,989 SLVT logic cells in magenta
(``LAYOUT_MARK_MASTERS='*_ASAP7_75t_SL' make gossamer-image IMAGE_STAGE=6_final``). The buffer runs wrote no
database, and their placement is that of run ``gossamer-route-6``.

Where the missing paths stand
-----------------------------

Read on the sign-off database of the sixth pass (run ``gossamer-signoff-2``) with its SS parasitics:

* The worst path runs from ``g_context[5].u_stream_context.endpoint[0]`` through the write pick into
  ``u_request_path.g_partition[2].write_offset[3]``. Of its 1,075 ps, one buffer driving 36 pins takes 143 ps
  and the wire to the next gate 151 ps. The launch clock arrives at 631 ps and the capture clock at 529 ps, so
  the tree costs the path another 102 ps.
* At SS the clock arrivals at the registers spread from 0.527 to 0.636 ns (mean 0.568). The contexts' walk
  registers (``index``, ``row_start``, ``address``) arrive latest, up to 68 ps after the mean, and they are 195 of
  the 195 registers past the port-skew limit. The return buffers arrive earliest (0.527 to 0.572 ns).
* The 27 clock pins over 60 ps of slew are leaves of the descriptor clocks of contexts 0 and 3, each of which
  reaches registers both at x = 150 to 200 um and at x = 225 to 268 um from leaf buffers at x = 216 to 222 um
  (``clknet_4_3__leaf_g_context[0].u_stream_context.descriptor_clock``: 7 pins over 80.6 um, 222.5 ps).

Vt swaps on the missing paths
-----------------------------

Three ways to use the specification's SLVT allowance (35% of the cells) without moving a cell were tried in one
OpenROAD session each on that database (scripts under ``build/exp``, not kept):

.. code-block:: text

   repair_timing -setup -sequence vt_swap -match_cell_footprint     -199.2 -> -132.4 ps in 50 iterations (12 min)
   every cell on the worst path to each missing endpoint, 3 rounds  -199.2 -> -102.0 ps (1 min)
   every cell on the 5 worst paths to each endpoint, 8 rounds      -199.2 ->  -57.7 ps, TNS 1.09 ns (3 min),
                                                                    7,091 cells swapped, 9,900 SLVT in all

The first run of the stage (12 rounds, 10 paths an endpoint), after its slew repair, estimated -21.0 ps after two
rounds and +2.2 ps after one sizing move:

.. code-block:: text

   route_repair: slow        -199.2 ps   -131335.1 ps     -12.9 ps       -12.9 ps    285
   route_repair: typical       86.8 ps         0.0 ps     -26.2 ps       -42.1 ps     78
   route_repair: fast         154.3 ps         0.0 ps     -32.8 ps      -185.0 ps     84
   [INFO RSZ-0038] Inserted 157 buffers in 307 nets.
   route_tune: SLVT round 1, 6686 cells on missing paths, 5895 swapped, setup -55.7 ps
   route_tune: SLVT round 2, 972 cells on missing paths, 516 swapped, setup -21.0 ps
   [INFO RSZ-0032] Inserted 148 hold buffers.
   route_pins: 658 cells added, 64 resized, 6410 swapped to another Vt, 0 removed
   route_changed: wires of 728 of 1386 changed nets dropped

Its detailed route among the kept wires did not converge, and the run was stopped after four passes:

.. code-block:: text

   [ERROR DRT-1231] Pin u_return_path.u_rd1_buffer.g_entry\[1\].data_q\[124\]$_SDFF_PP0_/SE does not have access point
   route_changed: wires of 1 nets without pin access dropped: net16503
   96115 58706 55502 51305                               (markers after each pass, about 9 minutes a pass)

The late change, whose edit adds 74 cells and touches 132 nets, started at 1,463 markers on the same database
(below). The 6,410 swapped cells were the likely difference, not tested alone: each swap marks the cell's nets
for the incremental global route, which gives them new guides while their wires are kept, and the detailed router
takes up every pin of a swapped cell anew.

Buffers first, swaps after the routing
--------------------------------------

The second run was set to make the swaps after the routing, on the routed result's extracted wires, and repaired hold before
the routing with a margin of 20 ps (the flow's is 10) to leave room for them. The hold repair then had many more
endpoints to mend:

.. code-block:: text

   [INFO RSZ-0038] Inserted 157 buffers in 307 nets.
   [INFO RSZ-0046] Found 5268 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1165 hold buffers.
   route_pins: 5088 cells added, 63 resized, 0 swapped to another Vt, 0 removed
   route_pins: 10204 nets changed
   route_changed: wires of 5116 of 10204 changed nets dropped
   route_changed: wires of 1 nets without pin access dropped: net16503
   route_changed: wires of 1 nets without pin access dropped: _08388_
   32605 15709 34626 17726                               (markers after each pass, about 7 minutes a pass)

The stage's own count of added cells (5,088) is larger than the 1,322 buffers that the resizer reports; the
difference was not traced. The route among the kept wires converged no better than the partition's trial of the
same step had led us to expect (5,803 changed nets clean in 13 passes, run ``gossamer-repair-3``), and the run was
stopped in its fifth pass, 51 minutes into the stage.

Vt swaps alone
--------------

The stage now buffers nothing unless ``ROUTE_TUNE_STEPS`` names slew or hold, and then routes nothing. With the
swaps alone (``make gossamer-final FLOW_CORES=12``, flow of commit 84fb5b2 with this change), the stage took
eight minutes and the stage's own extraction read:

.. code-block:: text

   route_tune: SLVT round 1, 6738 cells on missing paths, 5942 swapped, setup -45.4 ps
   route_tune: SLVT round 2, 523 cells on missing paths, 340 swapped, setup -21.0 ps
   route_tune: SLVT round 3, 20 cells on missing paths, 0 swapped, setup -21.0 ps
   route_repair: corner      setup WNS      setup TNS     hold WNS       hold TNS   slew
   route_repair: slow         -21.0 ps       -21.0 ps     -40.6 ps      -915.9 ps    155     (after)
   route_repair: typical      151.2 ps         0.0 ps     -40.5 ps     -1346.7 ps     38
   route_repair: fast         244.5 ps         0.0 ps     -47.1 ps     -2375.2 ps     22

Setup at SS went from -199.2 ps on 1,763 endpoints to -21.0 ps on one, and the slew misses from 313 to 155, since
the faster drivers sharpen their edges. Hold became worse, from -32.8 to -47.1 ps at FF and from 0.19 to 2.38 ns
of negative slack in all: a swapped register also launches its scan neighbour's shift path and its short
functional paths faster.

The swaps then skipped a cell whose outputs kept less than 15 ps of hold at any corner (197 and 8 cells kept in
the two rounds, hold -41.2 ps at FF, TNS 2.10 ns), and then a cell with any such pin, inputs too (327 and 20 kept).
The stage's own reading of the second (``make gossamer-final FLOW_CORES=12``, 6 minutes for tune, finish and
final):

.. code-block:: text

   route_tune: SLVT round 1, 6738 cells on missing paths, 5615 swapped, 327 kept for hold, setup -45.4 ps, hold -41.2 ps
   route_tune: SLVT round 2, 627 cells on missing paths, 364 swapped, 20 kept for hold, setup -21.0 ps, hold -41.2 ps
   route_tune: SLVT round 3, 20 cells on missing paths, 0 swapped, 0 kept for hold, setup -21.0 ps, hold -41.2 ps
   route_tune: 5979 cells swapped to SLVT
   route_repair: slow         -21.0 ps       -21.0 ps     -40.6 ps      -754.9 ps    162
   route_repair: typical      151.2 ps         0.0 ps     -40.5 ps     -1078.0 ps     39
   route_repair: fast         244.5 ps         0.0 ps     -41.2 ps     -1920.7 ps     22

None of the 5,979 swapped cells is a cell of the clock tree (compared by name and master against the repair
stage's database).

Sign-off of that database
-------------------------

``signoff run signoff/gossamer.toml -j 14 --record`` on the final database of that run (12 minutes) read much
less than the stage had:

.. code-block:: text

   SIGNOFF OPEN gossamer (not signed off): 26 passed; open: slack, clocks, electrical
   setup/func/SS  -0.11227 ns, g_context[2].u_stream_context.endpoint[1]$_DFF_P_/QN to
                  u_request_path.g_partition[2].write_offset[3]$_DFF_P_/D; 700 of 17174 endpoints miss, by 20.02 ns in all
   hold/func/FF   -0.032826 ns, g_context[3].u_stream_context.link[0]$_DFF_P_/QN to
                  g_context[3].u_stream_context.link[2]$_DFF_P_/SI; 22 of 16917 endpoints miss
   slew/func/SS   244 pins over; worst _65971_/A 0.5441 ns (at most 0.32)

Sign-off's worst paths run through cells that the stage had not swapped, so the stage had judged them met. Before
the swaps the stage and sign-off agreed to the picosecond (-199.2 ps). The stage reads its SPEF reduced, which
keeps its session small for the router, and the difference is consistent with a swap dropping the reduced
parasitics of the swapped cell's nets, so that the stage timed them without wires; the experiments above, which
read the SPEF in full, gave the same slack before and after reading it again. The stage now reads the SPEF in full
for the swaps. Hold at sign-off did not change (-32.8 ps at FF, 22 endpoints, as before the stage), and the
slew misses fell from 285 to 244 pins at SS.
The late change's routing on the sixth pass
-------------------------------------------

``make gossamer-eco FLOW_CORES=12`` on the sixth pass's final database (edit of commit e211554, 74 cells, 132 nets
touched) was stopped in its second marker round:

.. code-block:: text

   route_changed: wires of 58 of 132 changed nets dropped
   route_changed: wires of 1 nets without pin access dropped: net16503
   1463 726 672 557 554 554 ... 554                      (20 passes)
   route_marked: round 1, wires of 341 nets in markers dropped
   5009 888 745 588 561 560 554 554 ... 554              (20 passes)
   route_marked: round 2, wires of 341 nets in markers dropped

Dropping the wires of the nets in markers and routing them on their old guides ended at the same 554 markers,
shorts and end-of-line faults among the change's nets and their neighbours next to the write picker. Two changes
followed: the edit keeps two free sites beside each new cell before legalization, and the marker rounds
(``flow/scripts/route_reguide.tcl``) route the nets in markers globally again before the detailed router takes
them.
