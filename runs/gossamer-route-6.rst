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
(+22.6 ps on the fifth pass's tree). The worst of them runs from a context's endpoint through the new ingress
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
