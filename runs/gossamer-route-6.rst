gossamer sixth layout pass
==========================

The sixth pass is the chain run of the flow with the south request copies halfway between the write pick and
their partitions, and the clock ports' nets without the tree's double-spacing rule (merge commit 98b731b, flow
unchanged up to commit 89ec0c9). Synthesis, floorplan, placement, clock tree and global route are those of the
chain run in run ``gossamer-route-5`` (section "The next pass's flow through global route"): 512 of 776 copies
moved, setup +1.78 ps and hold +10.01 ps after the clock tree (1,327 hold buffers), no global-route overflow
(1,012,046 um), and -208.7 ps at SS after the slew repair on the global routes. Detailed routing of that global
route was restarted from its database in this run (``make -f flow/flow.mk gossamer-final FLOW_CORES=12``, with
the route stage resumed at its detailed route, whose inputs were unchanged).

.. image:: images/gossamer-route-6.png
   :width: 600

The routed database (``5_route.odb``): the band's logic across the north, the request copies (dark blue) along
its south part, and the four partitions below it.

Late change on the clock-tree database
--------------------------------------

``make -f flow/flow.mk gossamer-eco-trial FLOW_CORES=2 -j2`` on this pass's clock-tree database:

.. code-block:: text

   eco_trial: cells added 63, moved 0, removed 0, spares used 0
   eco_late_change: u_fabric_port.ingress_priority$_SDFF_PN0_ clocked by clkbuf_leaf_104_clk_regs, 2.948 um away
   eco_late_change: chain 2, u_fabric_port.slot_routed\[1\]$_DFF_P_ -> u_fabric_port.ingress_priority$_SDFF_PN0_ -> ...
   eco_trial: before slow every order group: 117.6 ps, u_stream_scheduler.write_from[4]$_SDFF_PN1_/QN to ...
   eco_trial: after slow every cell of the change: 13.7 ps, g_context[5].u_stream_context.endpoint[1]$_DFF_P_/QN to
              u_request_path.g_partition[2].write_data[67]$_DFF_P_/D
   eco_trial: after fast every cell of the change: 17.4 ps, u_fabric_port.ingress_priority$_SDFF_PN0_/QN to ...

The change's paths keep +13.7 ps at SS on placement parasitics, 16.3 ps under the 30 ps set aside for routing
(+22.6 ps on the fifth pass's tree). This edit was later found not to be equivalent to the ECO RTL; the corrected
edit adds 74 cells and keeps +20.3 ps on the same tree (run ``gossamer-eco-trial-3``). The worst of them runs from a context's endpoint through the new ingress
ranking into a south copy's write data. The copies now stand halfway down the band, so the pick's own cycle holds
more of the wire to them than on the fifth pass.

Detailed route
--------------

Detailed routing ended clean after 17 passes, in 77 minutes at 12 threads (28.6 GB peak):

.. code-block:: text

   41814 13666 12467 2139 864 363 204 163 142 132 58 54 54 2 2 2 0   (DRT-0199, markers after each pass)
   Total wire length = 887500 um.
   Total number of vias = 786371.
   Took 4608 seconds: detailed_route

No marker stands at the ``ring_clk`` pin, where the fifth pass kept two, because the port's net had lost its
double-spacing rule after the clock tree.

On the extracted wires, one corner at a time, before the repair on the routed wires:

.. code-block:: text

   route_repair: corner      setup WNS      setup TNS     hold WNS       hold TNS   slew
   route_repair: slow        -264.6 ps   -247875.6 ps     -18.1 ps       -65.5 ps    627
   route_repair: typical       35.1 ps         0.0 ps     -34.8 ps      -307.2 ps     85
   route_repair: fast         120.0 ps         0.0 ps     -46.4 ps      -784.0 ps     67

.. list-table::
   :header-rows: 1

   * - routed and extracted, before the repair
     - fifth pass (``gossamer-route-5``)
     - sixth pass
   * - setup at SS
     - -342.8 ps (TNS 217.7 ns)
     - -264.6 ps (TNS 247.9 ns)
   * - setup at TT
     - -39.0 ps
     - +35.1 ps
   * - setup at FF
     - +73.7 ps
     - +120.0 ps
   * - hold at SS, TT, FF
     - -48.7, -58.7, -65.5 ps
     - -18.1, -34.8, -46.4 ps
   * - slew pins at SS
     - 580
     - 627
   * - markers after detailed route
     - 4
     - 0

The halfway copies gained 78.2 ps of worst setup slack at SS on the routed wires, at the top of the 36.5 to
75.6 ps that global routing showed, and setup at TT is now met. The total negative slack at SS grew by 30 ns, so
more endpoints share a smaller miss.

Repair on the routed wires
--------------------------

The repair stage ran in the chain on this routed database (``ROUTE_REPAIR_SCOPE = all``, commit 89ec0c9):

.. code-block:: text

   [INFO RSZ-0038] Inserted 426 buffers in 609 nets.                       (slew)
   [INFO RSZ-0099] Repairing 188 out of 1888 (10.00%) violating endpoints...
       final |  0 | 1519 | 0 | 0 | 0 | +0.0% | -70.570 | -3813.4 | -31197.9 | 1004 | ...saved_entry\[0\]...
   [INFO RSZ-0051] Resized 1519 instances: 254 up, 0 up match, 0 down, 1265 VT
   [INFO RSZ-0046] Found 352 endpoints with hold violations.
       0 | 0 | 0 | 0 | +0.0% | -46.370 | -755.555 | g_context[0].u_stream_context.link[0]$_DFF_P_/SI
       final | 0 | 2 | 0 | +0.0% | 7.259 | 0.000 | u_request_path.g_partition[1].write_data[123]$_DFF_P_/SI
   route_repair: 822 cells added, 389 resized, 1243 swapped to another Vt, 0 removed
   route_changed: wires of 1641 of 2463 changed nets dropped
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   route_changed: wires of 48614 more nets dropped for a full route

By its own estimate the repair took setup at SS from -264.6 to -70.6 ps (1,004 endpoints still failing) and hold
from -46.4 to +7.3 ps, much as on the fifth pass (-70.0 ps). The edits took about 32 minutes.

The detailed route from those guides did not converge:

.. code-block:: text

   60137 26238 23163 11714 9422 8460 7636      (DRT-0199, markers after each pass, about 8 minutes a pass)

The first route of this database, from a global route without overflow, stood at 163 markers after eight passes.
The guides here come from the incremental global route that closes the repair's edits, which routes only the
changed nets and ended congested (GRT-0115) around the new buffers, so the full detailed route inherited their
overflow. The run was stopped after the eighth pass. The stage now routes the whole top globally again, with the
flow's 30 congestion iterations, once every wire is dropped (commit d5f9dfd), and the chain was started
again from the repair stage.

The route stage's database through sign-off
-------------------------------------------

While the repair stage ran again, the routed database before the repair was finished and reported in a scratch
variant (``unrepaired``: ``route_finish.tcl``, then the flow's ``do-6_final.sdc do-6_report do-gds``) and judged by
``signoff run signoff/gossamer.toml -j 3 -D results=.../unrepaired --out build/signoff/trial-unrepaired`` (no
``--record``). The run took 62 minutes, the DRC deck most of it:

.. code-block:: text

   SIGNOFF FAIL gossamer (not signed off): 24 passed; failed: gatesim, ir; open: slack, clocks, electrical,
     record; not applicable: frozen, antenna, rebuilt, faults
   FAIL  ir       fail pending/*: nothing fails under the pending row gossamer:ir: remove the row
   FAIL  gatesim  fail pending/*: nothing fails under the pending row gossamer:gatesim: remove the row
   PASS  drc      3 of 3 items passed, 3694 s
   PASS  lvs      7 of 7 items passed
   OPEN  slack    setup/func/SS: -0.26457 ns, ... to u_stream_scheduler.hold[4]$_SDFF_PN0_/D; 1888 of 17174
                  endpoints miss; hold -18.4 ps (SS), -34.8 ps (TT), -46.4 ps (FF)
   OPEN  clocks   slew/func/TT: 233.44 ps (at most 60), g_context[0].u_stream_context.color[3]$_DFF_P_/CLK;
                  35 of 7608 pins over; port_skew/func/SS/clk: 0.073132 ns (at most 0.05555), 209 of 3876
   OPEN  electrical  slew/func/SS: 627 pins over; worst _57319_/B 0.7391 ns (at most 0.32)

The two failures are rows of ``signoff/pending`` under which nothing fails any more: the top's gate-level
simulation passes 24 of 24 runs, and the IR drop is 1.45% (10.2 mV) against the top's 2%. Both rows are removed
(commit 1e0ebc0). DRC, LVS, routing, equivalence and the bench pass on the routed top. Setup, hold and
slew are what the repair stage works on.

The clock-pin slew is new. A timing session on the same database and parasitics at TT (``report_checks -format full_clock_expanded``)
shows the leaf of context 0's descriptor clock gate: ``clkbuf_4_3__f_g_context[0].u_stream_context.descriptor_clock``
(BUFx16f at 220.5, 237.1 um) drives 7 flops spread from x = 151 to 232 um, 40.5 fF in all, and reaches
``color[3]`` (151.1, 248.9 um) with a slew of 228.3 ps and 68.8 ps of wire delay. The gated branches of the tree
have few sinks scattered along the band, so their leaves span up to 80 um, and the tree builder's wire estimate
(M5 resistance) hides it until the leaf is routed on the lower layers. The same late leaves put 209 port registers
outside the port-skew limit. On the clock-tree database (``4_cts.odb``), 39 of the 814 clock nets that reach
registers span more than 40 um (half-perimeter of driver and sinks) and 16 more than 60 um: four are the feeds of
the partitions' clock pins, which span 158 to 187 um by design and end on a single pin, and all the others but one
are leaves of the contexts' gated descriptor clocks, with 2 to 7 registers each:

.. code-block:: text

   104.3 um    8 pins    7 regs  clknet_4_3__leaf_g_context\[0\].u_stream_context.descriptor_clock
   100.2 um    6 pins    4 regs  clknet_4_5__leaf_g_context\[1\].u_stream_context.descriptor_clock
    88.5 um    6 pins    4 regs  clknet_4_1__leaf_g_context\[0\].u_stream_context.descriptor_clock

Neither the repair stage nor the flow repairs clock nets. A bound on the tree builder's cluster diameter, a
buffer at the far sinks of each such leaf (``insert_buffer -load_pins``) or clock routing held to the upper layers
would address it; none has been tried.

Late change on the routed database
----------------------------------

The ECO script ran on the same unrepaired final database (variant ``eco-unrepaired``, ``ECO_BASE_VARIANT =
unrepaired``, 6 threads), to try its routing step before the base is final:

.. code-block:: text

   eco_late_change: 63 cells added, 0 spares used, 110 nets touched
   route_changed: wires of 47 of 110 changed nets dropped
   [ERROR DRT-1231] Pin g_context\[4\].u_stream_context.buffer_entry0\[24\]$_DFF_P_/SE does not have access point
   route_changed: wires of 1 nets without pin access dropped: net16516
   1308 658 634 541 510 509 509 ... 509     (DRT-0199 after each pass, passes 0 to 20)

The router stopped once on a scan-enable pin beside the new cells and went on after the step dropped that net's
wire, as the step intends. It then held 509 markers from its sixth pass to its twentieth: 247 shorts, 164
end-of-line keep-outs, 37 cut spacings and 29 metal spacings, nearly all between the change's nets
(``u_stream_scheduler.context_fabric[*]``, ``ingress_head_match_buffered[*]``, ``loop_next[116]``) and unchanged
nets beside them, within 30 um of the change. The router does not rip up those kept wires. The ECO script now
drops the wires of every net in a marker and routes again, twice at most (``flow/scripts/route_marked.tcl``,
commit 1e0ebc0); that has not yet run.

Own checks on the route stage's database
----------------------------------------

The project's checks were run on the same database (``make check-skew check-flat-timing check-chains check-slvt
check-scan CHECK_VARIANT=unrepaired``):

.. code-block:: text

   skew_report: u_bank_group_0 ... -19.6 ps from the top's mean                    (slow)
   skew_report: MISS u_bank_group_1 registers are clocked -36.4 ps from the top's mean arrival, more than 30 ps
   skew_report: MISS u_bank_group_2 registers are clocked -34.6 ps from the top's mean arrival, more than 30 ps
   skew_report: MISS u_bank_group_3 registers are clocked -35.4 ps from the top's mean arrival, more than 30 ps
   skew_report: PASS gossamer fast
   flat_timing: func slow setup: WNS -0.265 ns, TNS -247.960 ns      func slow hold: WNS -0.029 ns
   flat_timing: func fast setup: WNS 0.119 ns                        func fast hold: WNS -0.046 ns
   flat_timing: shift slow hold: WNS -0.002 ns                       shift fast hold: WNS -0.030 ns
   chain_check: PASS bank_group, PASS gossamer
   slvt_share: PASS bank_group, 0.33% SLVT; PASS gossamer, 3.11% SLVT
   scan_shift: PASS bank_group, PASS gossamer_unrepaired

On the clock-tree database the copies stood -11.9 to -14.5 ps from the top's mean at SS; routed, the top's own
registers arrive about 20 ps later, through the same long leaves that break the clock-pin slew, and three copies
fall outside the 30 ps limit. Flat timing agrees with the sign-off trial within 1 ps on setup, and reads hold
10.6 ps worse at SS than the block-level views.

Memory
------

The restarted repair stage was killed by the kernel's out-of-memory handler in its detailed route's second pass
(``Out of memory: Killed process 31104 (openroad.bin) ... anon-rss:31119604kB``), with the ECO trial's sign-off
run, the own checks above and an equivalence trial beside it. The repair stage was started once more with nothing
else of size running. Its full global route ended with no overflow (1,013,015 um) and its detailed route was
running when this record was written.

Clock routing on the upper layers, judged at global route
---------------------------------------------------------

Two global routes of the clock-tree database (``4_cts.odb``) were compared in scratch sessions at TT, with the
flow's layer adjustments and 30 congestion iterations, one as the flow routes and one with the clock nets held to
M5 to M7 (``set_routing_layers -signal M2-M7 -clock M5-M7``). Clock-pin slew on the global routes' parasitics,
worst pins:

.. list-table::
   :header-rows: 1

   * - figure
     - clock nets on every layer
     - clock nets on M5 to M7
   * - worst clock-pin slew
     - 217.2 ps (``g_context[0].u_stream_context.color[3]``)
     - 121.7 ps (``g_context[0].u_stream_context.endpoint[1]``)
   * - ``color[3]``
     - 217.2 ps
     - 87.8 ps
   * - worst setup and hold on the global routes, no repair
     - -65.4 ps, -29.7 ps
     - -25.7 ps, -6.1 ps
   * - session time, one thread (global route and timing)
     - about 30 minutes
     - about 85 minutes; the router dropped the double-spacing rule of two clock nets to ease congestion (GRT-0273)

The global routes reproduce the routed top's worst clock-pin slew within 16 ps (233.4 ps at sign-off). Holding the
clocks to the upper layers halves it but leaves it twice the 60 ps limit, so the long leaves need buffering as
well; the layer rule alone is not a fix, and it has not been put into the flow.

The restarted repair stage and the final database
-------------------------------------------------

The repair stage with the full global route (commit d5f9dfd) ran alone from 23:21 and routed the repaired top from
a global route without overflow (1,013,015 um):

.. code-block:: text

   38408 11936 11593 1975 673 231 130 108 55 46 23 14 14 3 3 3 1 1 1 1 1   (DRT-0199, passes 0 to 20)
   violation type: Metal Spacing   srcs: net:net11334 net:VSS   on Layer M6 at (179.673, 218.387)
   route_repair: after
   route_repair: corner      setup WNS      setup TNS     hold WNS       hold TNS   slew
   route_repair: slow        -199.2 ps   -131335.1 ps     -12.9 ps       -12.9 ps    285
   route_repair: typical       86.8 ps         0.0 ps     -26.2 ps       -42.1 ps     78
   route_repair: fast         154.3 ps         0.0 ps     -32.8 ps      -185.0 ps     84

.. list-table::
   :header-rows: 1

   * - extracted
     - before the repair
     - repair's own estimate
     - after the repair and the full route
   * - setup at SS
     - -264.6 ps (TNS 247.9 ns)
     - -70.6 ps
     - -199.2 ps (TNS 131.3 ns)
   * - setup at TT and FF
     - +35.1, +120.0 ps
     - not reported
     - +86.8, +154.3 ps
   * - hold at SS, TT, FF
     - -18.1, -34.8, -46.4 ps
     - +7.3 ps
     - -12.9, -26.2, -32.8 ps
   * - slew pins at SS
     - 627
     - 0 (its own slew repair)
     - 285
   * - markers
     - 0
     - not routed
     - 1

The full route converged (one marker, an M6 spacing to ``VSS`` that the router could not mend in its last five
passes), but the repair kept only 65 ps of the 194 ps that it estimated. Its sizing was judged on the first
route's wires, and the whole top was then routed again from a different global route, so the wires that it sized
for no longer exist. The finishing and final stages followed in the chain (``6_final.odb`` and ``6_final.gds``
at 01:19 and 01:23). A sign-off run with ``--record`` on this final database was started at 01:25; its result is
not part of this record.
