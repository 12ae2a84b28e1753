gossamer fifth layout pass
==========================

The build folder did not survive a change of machine, so the fifth pass rebuilt the top from the committed files:
``make -f flow/flow.mk gossamer-final FLOW_CORES=12`` at commit e3f1257, after the partition of run
``bank_group-signoff-4``, whose timing views now read the parasitics before the constraints. The flow is the
fourth pass's last design with two changes (commit e24e170): only the north partitions' request copies move
beside the pick, and the global routes get the slew repair alone.

.. image:: images/gossamer-cts-6.png
   :width: 600

The clock-tree database, with the request copies in dark blue along the band's south edge.

Placement to global route
-------------------------

Synthesis, floorplan, placement and clock tree took 22 minutes at 12 threads. The copy hook moved 276 of
the 388 north copy registers (mean distance to their ``D`` drivers 45.1 um before, 16.5 um after, 58 with a gate
of their own). Setup after the placement repair read +67.7 ps, and the clock tree +0.97 ps with hold at +10.01 ps
after 1,375 hold buffers. Global routing ended with no overflow after its 30 congestion iterations (994,091 um, 9.5
minutes).

.. code-block:: text

   grt_repair: before
   worst slack max -289.289
   grt_repair: slew violators 1018, capacitance violators 0
   grt_repair: after
   worst slack max -245.234
   worst slack min -58.239
   grt_repair: slew violators 121, capacitance violators 0

That is 79.3 ps worse than the fourth pass's last trial, which had moved every copy (-165.9 ps). A timing session
on the global-routed database with placement parasitics at SS (worst -149.4 ps) shows the cause. Every failing
endpoint of ``clk`` is a request copy, and the worst are the south copies that stayed at their port groups, on
the read pick from the core's ready inputs:

.. code-block:: text

   u_request_path.g_partition[2].read0_size[2]$_DFF_P_/D   -149.4 (VIOLATED)
   u_request_path.g_partition[2].write_row[0]$_DFF_P_/D    -128.4 (VIOLATED)
   u_request_path.g_partition[3].write_row[0]$_DFF_P_/D    -113.2 (VIOLATED)

   core_rd0_ready (in) ... u_ready_select ... place12160 place12159 (BUFx3, 17 and 14 loads)
   wire18672 (BUFx16f)  84.4   _37361_ (AO221x1)  85.0   wire18669 (BUFx16f)  44.1   wire18668 (BUFx16f)  69.7

A south copy left at its port group puts the band's whole depth of wire into the pick's cycle, and a south copy
moved to the pick puts it into the copy's output wire, which the fourth pass found worst. A trial placed each south
copy halfway between its ``D`` driver and the place that global placement gave it (variant ``mid``, the hook with
the north copies as before and the south copies moved to half their distance; 512 of 776 copies moved, mean
distance 40.6 um before, 18.3 um after):

.. list-table::
   :header-rows: 1

   * - figure
     - this pass (north copies moved)
     - trial ``mid`` (south copies halfway)
   * - setup after the placement repair, SS
     - +67.7 ps
     - +67.4 ps
   * - clock tree, setup / hold, hold buffers
     - +0.97 / +10.01 ps, 1,375
     - +1.78 / +10.01 ps, 1,327
   * - global route
     - 0 overflow, 994,091 um
     - 0 overflow, 1,007,274 um
   * - setup on the global routes before / after the slew repair, SS
     - -289.3 / -245.2 ps
     - -181.5 / -169.6 ps
   * - hold on the global routes after the slew repair
     - -58.2 ps
     - -23.2 ps
   * - setup with placement parasitics on the global-routed database, SS
     - -149.4 ps
     - -56.2 ps

The trial's worst endpoints are still read copies (``g_partition[3].read0_lane[1]``, -56.2 ps on placement
parasitics), now spread over all four partitions. It was made with a copy of the hook outside the flow; the pass
itself went on with the flow as committed, so that its databases rebuild from the committed files.

Late change on the clock-tree database
--------------------------------------

``make -f flow/flow.mk gossamer-eco-trial`` on this pass's clock-tree database:

.. code-block:: text

   eco_trial: cells added 63, moved 0, removed 0, spares used 0
   eco_trial: u_fabric_port.ingress_priority$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) clock net clknet_leaf_0_clk_regs, ...
   eco_trial: before slow every order group: 101.2 ps, u_stream_scheduler.write_from[3]$_SDFF_PN1_/QN to ...
   eco_trial: after slow every cell of the change: 22.6 ps, u_fabric_port.slot_valid[0]$_SDFF_PN0_/QN to
              u_request_path.g_partition[3].write_data[112]$_DFF_P_/D
   eco_trial: after fast every cell of the change: 16.6 ps, u_fabric_port.ingress_priority$_SDFF_PN0_/QN to ...

The change's paths keep +22.6 ps at SS on placement parasitics, 7.4 ps less than the 30 ps set aside for routing
(+44.7 ps on the fourth pass's tree). The worst of them ends on a south copy's write data, the same copies that
limit the base.

Detailed route
--------------

Detailed routing ran its 20 passes at 12 threads in 82 minutes (``Took 4913 seconds: detailed_route``) and ended
with 4 markers:

.. code-block:: text

   39746 12926 11148 1916 698 316 177 133 73 73 60 51 51 7 7 7 4 21 4 4 4   (DRT-0199, markers after each pass)

   Short          _14102_ / net13513                         M2 at (147.38, 233.05)
   Metal Spacing  u_stream_scheduler.u_ready_select/_0417_ / VSS   M3 at (179.75, 219.76)
   Metal Spacing  ring_clk / ring_in_data[2]                 M5 at (161.544, 0.000)
   Metal Spacing  ring_clk / ring_in_data[9]                 M5 at (161.592, 0.000)

The last two lie between the ``ring_clk`` pin and the pins on the tracks either side of it (24 nm gaps on M5).
The tree builder gives its root nets, the port's net among them, a rule of double spacing, and the IO placer set
the south pins on adjacent tracks, so no route of ``ring_clk`` can meet the rule there. The third pass's pins
happened to leave those tracks free. The repair stage takes the rules off before it routes (run
``gossamer-repair-3``), and the next pass takes the rule off the ports' nets after the clock tree (branch commit
a296647).

On the extracted wires, one corner at a time, before the repair on the routed wires:

.. code-block:: text

   route_repair: corner      setup WNS      setup TNS     hold WNS       hold TNS   slew
   route_repair: slow        -342.8 ps   -217676.6 ps     -48.7 ps       -98.6 ps    580
   route_repair: typical      -39.0 ps       -66.5 ps     -58.7 ps      -136.1 ps     43
   route_repair: fast          73.7 ps         0.0 ps     -65.5 ps      -282.0 ps     35
   route_repair: slew violators 596, capacitance violators 0

Setup at SS is 45.0 ps worse than the third pass's routed figure (-297.8 ps), and 97.6 ps worse than this pass's
own global routes after the slew repair, so the detailed routes did not recover what the global routes lost.

The next pass's flow through global route
-----------------------------------------

The flow with the south copies halfway and the clock ports' nets without the double-spacing rule (merge commit
98b731b) was run in the chain from placement (``make -f flow/flow.mk gossamer-route FLOW_CORES=12``). Placement
and clock tree repeated the trial ``mid`` exactly (512 of 776 copies moved, +1.78 / +10.01 ps, 1,327 hold
buffers), and the rule came off both ports' nets:

.. code-block:: text

   gossamer_clock: non-default rule taken off the clk port's net
   gossamer_clock: non-default rule taken off the ring_clk port's net
   [INFO GRT-0018] Total wirelength: 1012046 um                      (0 overflow)
   grt_repair: before
   worst slack max -292.094
   grt_repair: after
   worst slack max -208.690
   worst slack min -49.461

.. image:: images/gossamer-cts-7.png
   :width: 600

The clock-tree database of this run, with the south copies (dark blue) spread further north than on the fifth
pass's picture above.

The global route differs from the trial's (1,012,046 um against 1,007,274 um, 16.8 minutes against 10.4) although
only the two port nets' rule changed, and setup after the slew repair reads -208.7 ps, 39.1 ps worse than the
trial and 36.5 ps better than this pass. Setup on the global routes moves by tens of picoseconds between runs
that differ this little, so the halfway placement's gain is measured at 36.5 to 75.6 ps here. Its detailed route
was started and did not finish before the session ended.
