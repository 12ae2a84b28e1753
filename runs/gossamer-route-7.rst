gossamer seventh pass: local clock buffers, routed
==================================================

The chain ``make gossamer-final FLOW_CORES=12`` at commit 7f4b680, from the clock tree on: the sixth pass's
placement (rebuilt from an empty build folder and equal to it, run ``gossamer-clock-trial-1``) with the clk
registers more than 20 um from their leaf buffers hung on 81 local buffers (``flow/scripts/clock_leaf_buffers.tcl``).

Clock tree and global route
---------------------------

The clock tree took 17 minutes (21:31 to 21:48) and the global route with the flow's slew repair 31 minutes; both
repeated the trial's figures:

.. code-block:: text

   clock_leaf_buffers: 81 buffers for 184 clk registers more than 20 um from their driver
   [INFO RSZ-0032] Inserted 1329 hold buffers.
   worst slack max 1.66
   worst slack min 10.01
   grt_repair: after
   worst slack max -171.546
   worst slack min -55.768
   grt_repair: slew violators 115, capacitance violators 0

Detailed route
--------------

Markers after each pass (DRT-0199), 12 threads, from 22:20. The route ended clean after 15 passes in 103 minutes
(the sixth pass: 17 passes, 77 minutes):

.. code-block:: text

   41577 13860 12927 2283 1075 525 324 225 128 77 45 19 8 8 0
   [INFO DRT-0267] cpu time = 16:11:46, elapsed time = 01:41:31, memory = 21426.51 (MB), peak = 27775.60 (MB)
   Took 6209 seconds: detailed_route

.. image:: images/gossamer-route-7.png
   :width: 600

The routed top (``5_route.odb``), the 81 local clock buffers in magenta, drawn 2 um wide.

On the extracted wires
----------------------

The repair stage started at 23:56 and printed, before its repair (the stage's own extraction, one corner at a
time):

.. code-block:: text

   route_repair: 52245 routed nets extracted into 5_4_repair_before.spef
   route_repair: corner      setup WNS      setup TNS     hold WNS       hold TNS   slew
   route_repair: slow        -281.8 ps   -237688.6 ps     -24.1 ps      -105.9 ps    657
   route_repair: typical       44.6 ps         0.0 ps     -40.9 ps      -185.5 ps     90
   route_repair: fast         137.5 ps         0.0 ps     -49.3 ps      -613.5 ps     68

.. list-table::
   :header-rows: 1

   * - routed and extracted, before the repair
     - sixth pass (run ``gossamer-route-6``)
     - seventh pass, local clock buffers
   * - setup at SS, WNS / TNS
     - -264.6 ps / 247.9 ns
     - -281.8 ps / 237.7 ns
   * - setup at TT, FF
     - +35.1, +120.0 ps
     - +44.6, +137.5 ps
   * - hold at SS, TT, FF
     - -18.1, -34.8, -46.4 ps
     - -24.1, -40.9, -49.3 ps
   * - slew pins at SS, TT, FF
     - 627, 85, 67
     - 657, 90, 68
   * - markers after detailed route
     - 0 (17 passes)
     - 0 (15 passes)

The 37 ps of setup WNS that the global routes showed did not survive routing: the worst path at SS reads 17.2 ps
worse than on the sixth pass, while the total at SS fell by 10.2 ns and TT and FF gained 9.5 and 17.5 ps. Hold
is 3 to 6 ps worse at each corner. The worst paths were not read before the session ended.

The read-only probe on the routed database and the stage's SPEF at TT (``PROBE_DB=5_route.odb
PROBE_SDC=5_route.sdc PROBE_SPEF=.../5_4_repair_before.spef PROBE_CORNERS=typical PROBE_CLOCK_SLEW_LIMIT=60 make -f
flow/flow.mk gossamer-probe``, commit 7f4b680):

.. code-block:: text

   path_probe: typical  clock-pin slew worst 32.6 ps at u_stream_scheduler.egress_reserved[0]$_SDFF_PN0_/CLK; 0 of 7612 pins over 60 ps
   path_probe: hold typical g_context?3?.u_stream_context.link?0?$_DFF_P_/CLK -> g_context?3?.u_stream_context.link?2?$_DFF_P_/SI
                                 44.1   slack (MET)

On the routed wires the worst clock-pin slew at TT is 32.6 ps, under the 60 ps limit, and the scan path that
missed hold at sign-off on the sixth pass (-26.3 ps at TT, -32.8 ps at FF) keeps +44.1 ps at TT. These are the
probe's readings, not sign-off's: the probe was not run on the sixth pass's routed wires, so the comparison with
sign-off's 222.5 ps is between two readings, and sign-off has not run on this pass.

Not done in this session: the repair stage, tune, finish and final, which were running when the session ended; the
sign-off run, own checks and views of this pass; the late change on it.
