gossamer second layout pass
===========================

The top's layout was run again from the floorplan (RTL of commit d85ccd1, flow of commit 388d6e0, ``make
gossamer-floorplan``, ``gossamer-place`` and ``gossamer-cts`` at ``FLOW_CORES=8``, ``gossamer-route`` at 12),
with the changes that the first pass and its sign-off called for:

- The core ends four rows (1.08 um) short of the north and south die edges, as in the partition: the M5 straps
  and rows end there, so the edge pins get a clear band and the bottom row's VSS rail is off the die edge. The M8
  straps keep their places (offset 0.92 um from the new core edge), and the partition's feed points written from
  this floorplan equal the committed ``signoff/bank_group_feed.toml`` (243 points a supply, no difference).
- The fabric pins stand on the west edge below the two queues, not beside them.
- Soft placement blockages cover the channels between the partitions.
- The spare and tie cells are connected to the supplies before they are made dont_touch.
- Slew and capacitance are repaired on the global routes (``flow/scripts/grt_repair.tcl``), and setup, hold, slew
  and capacitance on the routed wires' extracted parasitics in a stage of its own before the final report
  (``flow/scripts/route_repair.tcl``), which also trims the grid stacks' M6 pads (``flow/scripts/pdn_via_trim.tcl``).
- Detailed routing ends after 20 iterations.

The routed database (``make gossamer-image IMAGE_STAGE=5_route``): the router's logic in the north band, the
store and the two queues against its north edge, repair buffers in the channels and along the east edge.

.. image:: images/gossamer-route-2.png
   :width: 600

Floorplan and placement
-----------------------

The floorplan placed the partitions, store and queues as before, with the band from 211.94 to 286.20 um and the
queues at y = 257.2 um. The 108 spare and 14 tie cells stand around the scheduler's median at (149.0, 251.9) um.
The placement repair to 80 ps of margin ended at +76.6 ps (TNS 0) at SS with placement parasitics. In the channels
the placement has 259 logic cells and 716 buffers, against 275 and 827 in the first pass: the soft blockages keep
the global placer out, but legalization and repair still put cells there.

Clock tree
----------

After the tree and the repair against the propagated clocks: setup +0.83 ps and hold +10.02 ps, with 2,754 hold
buffers (2,610 in the first pass). The ring_clk tree's nets now span at most 62 x 59 um (the first pass had a
9-sink leaf net 147 um long, whose registers stood along the vertical channel and whose slew sign-off failed).

Global routing
--------------

A first try with global-route adjustments of 0.5 on M2 and 0.35 on M3, meant to keep the long nets off M2, left
1,301 overflowed tiles after five congestion iterations and 376 after fifteen (562 and 85 in the first pass), and
was stopped. With the platform's 0.25 on every layer the router left 656, 269, 190, 87 and 78 tiles after 5, 10,
15, 20 and 25 iterations, all horizontal at the crossing of the two channels (x 120 to 180 um, y 100 to 120 um),
and ended its 30 iterations with 8 overflowed units:

.. code-block:: text

   Total          6313037       1521555           24.10%             3 /  0 /  8
   [INFO GRT-0018] Total wirelength: 998078 um
   [ERROR GRT-0116] Global routing finished with congestion.

That took 43 minutes. The route now allows the overflow left after the 30 iterations (``-allow_congestion`` in
``GLOBAL_ROUTE_ARGS``) and leaves it to the detailed router. Started again, the global route repeated the same
result exactly (8 units, 998,078 um, 37 minutes), and the flow's own script then stopped on the same GRT-0116 at
its reroute after power recovery, a ``global_route -end_incremental`` without that option, though power recovery
is off and nothing had changed. The step now adds the option to every incremental end
(``flow/scripts/gossamer_grt.tcl``), and the route was started a third time. That run passed the reroute and then
stopped on the parasitics estimate after it (``[ERROR EST-0005] Run global_route before estimating parasitics
for global routing``): the flow cannot go on from a congested global route at all.

The router's own advice at the end of each congested run was ``[WARNING GRT-0704] Try reduce the layer adjustment
from 25% to 18%``. At an adjustment of 0.18 on every layer (``flow/scripts/gossamer_grt.tcl``) the overflow fell
to 363, 101, 46, 24 and 7 tiles after 5 to 25 iterations and to none at the 29th, in 23 minutes:

.. code-block:: text

   Total          6844640       1392191           20.34%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 916720 um

The slew repair on the global routes (``grt_repair.tcl``) then read the top on its global-route parasitics at
setup -114.3 ps with 437 slew and 18 capacitance misses, where the first pass's global routes, read the same way
on a copy of its database, gave -1,400.5 ps with 345 slew and 56 capacitance misses. It resized 147 cells and
inserted 429 buffers in 342 nets, in 6 minutes:

.. code-block:: text

   grt_repair: after
   worst slack max -87.902
   worst slack min -66.198
   grt_repair: slew violators 108, capacitance violators 0

Detailed routing
----------------

Detailed routing on 12 threads ended clean after nine passes, in 1 hour 33 minutes (``Took 5560 seconds:
detailed_route``), against 3 hours 4 minutes and 11 markers left after 64 passes on 8 threads in the first pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31364.
   [INFO DRT-0199]   Number of violations = 7041.
   [INFO DRT-0199]   Number of violations = 6013.
   [INFO DRT-0199]   Number of violations = 443.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

The first pass left more markers than the first top route's (31,364 against 26,653), most of them end-of-line
keep-outs and shorts on M2, as before; the edge-pin and queue-edge markers that held the first route did not
appear.

Repair on the routed wires
--------------------------

The repair stage read the routed top on its extracted wires (SPEF written and read back for both corners) at
setup -118.1 ps, hold -64.7 ps and TNS -44,983 ps at SS, with 284 slew misses and no capacitance miss. The worst
setup path now runs inside the band (``g_context[5].u_stream_context.endpoint[0]`` to
``u_request_path.req_write_data[3]``), not on the wires to the south partitions. ``repair_design`` resized 156
cells and inserted 221 buffers in 353 nets (33 slew misses left), and the hold repair inserted 1,050 buffers
(457 endpoints). The changed nets' global routes (2,554 nets) ended with congestion, allowed. The stage has no
setup repair: on the first routed top it left the worst slack where the detoured wires set it.

The detailed routing of those nets, in a session of its own, did not route them alone: it started its first pass
over every net and counted 970,394 markers at 20% of it, against the existing wires, with 27 GB in use, and was
stopped. The repair stage is therefore out of the chain to the final database for now (``make gossamer-repair``);
the final stage reads the routed database through a finishing stage that only trims the grid stacks' M6 pads
(``flow/scripts/route_finish.tcl``), and the slew and hold misses above stand for sign-off to judge.

Final database and sign-off
---------------------------

``make gossamer-final FLOW_CORES=12`` (finishing stage, then the flow's final report and GDS) wrote the final
database, netlist, SPEF and a 126 MB GDS. The final report's own drop analysis now runs on VSS too: every shape
of both nets is connected (``PSM-0040``). Sign-off ran on it in groups, each with its own output folder:

.. code-block:: text

   signoff run signoff/gossamer.toml -j 4 --only drc,lvs --out build/signoff/r2-decks
   signoff run signoff/gossamer.toml -j 2 --only slack,clocks,electrical,corners,parasitics,sdc,constrained,exceptions --out build/signoff/r2-timing
   signoff run signoff/gossamer.toml -j 2 --only placement,macros,grid,routing,antenna,size,levels --out build/signoff/r2-layout
   signoff run signoff/gossamer.toml -j 2 --only power,ir --out build/signoff/r2-power
   signoff run signoff/gossamer.toml -j 1 --only equiv,rtl,structure,crossings --out build/signoff/r2-logic

What the floorplan changes fixed: LVS, the grid and routing now pass every item (they failed on the first final
database on the edge-pin short, the spare cells' supplies, the floating south rail and the 11 markers), as do
placement, size, macros, levels, power (157.96 mW, 146.1 mW of it the macros' assumed power), equivalence, RTL
comparison, structure, crossings, parasitics, corners, SDC, constraints and exceptions. The bent M5 markers
(M5.AUX.3) are gone from DRC.

.. code-block:: text

   OPEN  slack        35 of 42 items passed
           fail setup/func/SS: -0.11809 ns, g_context[5].u_stream_context.endpoint[0]$_DFF_P_/QN to
                u_request_path.req_write_data[3]$_SDFF_PN0_/D; 1193 of 16046 endpoints miss, by 42.51 ns in all
           fail hold/func/SS: -0.064705 ns, u_bank_group_0/east_ret_read1_data[21] to
                u_return_path.u_slot1.slot_data[21]$_DFF_P_/D; 213 of 15789 endpoints miss
           fail hold/func/TT: -0.047617 ns, u_ring_node.ring_out_data[1]$_SDFF_PN0_/QN to
                u_ring_node.ring_out_data[4]$_SDFF_PN0_/SI; 217 of 15789 endpoints miss
           fail hold/func/FF: -0.053653 ns (same path); 229 of 15789 endpoints miss
           (shift mode: the same hold misses; setup +0.371 ns at SS)
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 282 pins over; worst place15094/A 0.4685 ns (at most 0.32)
           (27 at TT, 22 at FF; both modes; no capacitance miss)
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.056749 ns (at most 0.05555); 5 of 3315 port registers over
           fail slew/func/TT: 110.25 ps (at most 60), u_ring_node.ring_out_data[6]$_SDFF_PN0_/CLK; 43 of 7044 pins over
   OPEN  ir           0 of 2 items passed
           fail drop/VSS: 2.6389 % (at most 2), 18.5 mV at u_bank_group_2 (77.823, 85.768)
           fail drop/VDD: 3.0671 % (at most 2), 21.5 mV at u_bank_group_3 (236.661, 85.408)
   OPEN  drc          3 of 4 items passed, 2909 s
           fail rule/M6.W.2: 640 of 'Max. vertical width of M6 : 640nm' at (158.10, 250.40) in gossamer, ...

Setup at TT and FF is met (+67.4 and +154.6 ps). The setup miss at SS has left the wires to the south partitions
(-977 ps in the first pass) and now lies in the band's own logic. The hold misses are the return data from the
partitions and the ring's scan path; the repair that would have fixed them (1,050 hold buffers) could not be
routed. The DRC markers are not the via arrays, which the finishing stage trimmed (0.592 and 0.614 um in the
GDS): pdngen also draws an M6 fill (``SHAPE DRCFILL``, 0.054 x 0.774 um) beside each M5-M8 stack, which the trim
did not reach. The drop now counts every cell; it is worst inside the south partitions.

Gate-level simulation of the second final netlist (``--only gatesim --out build/signoff/r2-gatesim``, 363 s):
0 of 24 items pass. Every run stops on the partition assertion of ``gossamer-signoff-1`` from two of its three
random starts (the synthesized netlist from starts 2 and 3, the final netlist from starts 1 and 2) and passes
from the others.

Own checks on the second final database
---------------------------------------

.. code-block:: text

   make check-flat-timing            (both final netlists and SPEF files; 1,397 drivers without parasitics noted)
   flat_timing: func slow setup: WNS -0.223 ns, TNS -42.266 ns
   flat_timing: func slow hold: WNS -0.070 ns, TNS -9.068 ns
   flat_timing: func fast setup: WNS 0.172 ns, TNS 0.000 ns
   flat_timing: func fast hold: WNS -0.054 ns, TNS -6.313 ns
   flat_timing: shift slow setup: WNS 0.529 ns, TNS 0.000 ns
   flat_timing: shift slow hold: WNS -0.040 ns, TNS -0.083 ns
   flat_timing: shift fast setup: WNS 0.733 ns, TNS 0.000 ns
   flat_timing: shift fast hold: WNS -0.054 ns, TNS -0.340 ns

   scripts/skew_report.sh gossamer
   slow: clk 6688 flops, insertion 603.5 to 694.1 ps, mean 663.4, skew 90.5 ps
         u_bank_group_0 -51.0 ps (MISS), u_bank_group_1 +36.5 ps (MISS), u_bank_group_2 +0.6 ps, u_bank_group_3 -45.9 ps (MISS)
   fast: u_bank_group_0 -19.6 ps, u_bank_group_1 +13.8 ps, u_bank_group_2 -0.6 ps, u_bank_group_3 -19.5 ps

   scripts/slvt_share.sh gossamer
   slvt_share: PASS gossamer, 3.82% SLVT

Flat setup at SS went from -1.541 ns in the first pass to -0.223 ns; its worst path runs from the top's request
write data into partition 3's east write channel, where the partition's internal load adds to the top's wire.

DRC after the fills were redrawn
--------------------------------

The finishing stage with the redrawn fills was run on a copy of the routed database in a variant of its own
(``FLOW_VARIANT=drcfix``: ``route_finish.tcl``, then the flow's final report and GDS), and DRC run on that GDS
(``signoff run signoff/gossamer.toml -D results=build/flow/gossamer/results/asap7/gossamer/drcfix -j 8 --only drc``):

.. code-block:: text

   pdn_via_trim: 3132 M6 fills redrawn 0.614 um tall
   FAIL  drc          3 of 4 items passed, 1531 s
           fail pending/*: nothing fails under the pending row gossamer:drc: remove the row
           note: the deck ran on 186 of the die's 928 windows; --seed draws others
           note: 88154 markers lie in 19 rules that stock blocks break too, and are not judged

Every rule that the check judges passes on the 186 windows drawn; the only failing item was the stale pending
row, now removed. The other 742 windows were not checked.

The base chain was then brought up to the committed finishing stage (``make gossamer-final FLOW_CORES=8``, which
reran only the finishing and final stages). Its ``6_final.def`` equals the variant's byte for byte; the two GDS
files differ in their bytes and were not compared further. LVS and the grid check pass on it:

.. code-block:: text

   signoff run signoff/gossamer.toml -j 4 --only lvs,grid --out build/signoff/r2-lvs2
   PASS  grid         7 of 7 items passed, 93 s
   PASS  lvs          7 of 7 items passed, 274 s

The timing, layout, power and logic groups above ran on the final database before the fills were redrawn; the
change touches only supply shapes on M6.
