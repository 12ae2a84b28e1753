gossamer repair on the routed wires, third pass
===============================================

The repair stage (``make gossamer-repair``, ``flow/scripts/route_repair.tcl``) ran on the third pass's routed
top (run ``gossamer-route-3``, RTL of commit 93b3256), in the chain ``make -f flow/flow.mk gossamer-final
FLOW_CORES=8``. It is the first time that the stage ran on a top with every repair step (slew, setup and hold).

Timing before the repair
------------------------

On the wires extracted by OpenRCX, one corner at a time:

.. code-block:: text

   route_repair: corner      setup WNS      setup TNS     hold WNS       hold TNS   slew
   route_repair: slow        -297.8 ps   -233922.1 ps     -12.3 ps       -12.3 ps    528
   route_repair: typical       25.5 ps         0.0 ps      -5.3 ps        -5.3 ps    108
   route_repair: fast         116.1 ps         0.0 ps     -11.4 ps       -55.4 ps     97
   route_repair: slew violators 531, capacitance violators 0

The setup repair had no end
---------------------------

The first run of the stage (flow of commit cbd3c05) sized for setup with ``-max_iterations 100``. The bound did not
end it: after its first 100 iterations ``repair_timing`` went on with one move for each further violating
endpoint, about 8 s each, and 1,891 endpoints violated. It was stopped at iteration 613 after 80 minutes, at
-98.5 ps. The stage now also bounds the share of the violating endpoints that the repair works on
(``ROUTE_REPAIR_SETUP_ENDPOINTS = 10``, ``-repair_tns 10``, commit 49509c6), and the run was started again.

.. code-block:: text

   [INFO RSZ-0034] Found 718 slew violations.
   [INFO RSZ-0039] Resized 175 instances.
   [INFO RSZ-0038] Inserted 364 buffers in 544 nets.
   [INFO RSZ-0094] Found 1891 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 189 out of 1891 (10.00%) violating endpoints...
       final |       0 |    1898 |        0 |      0 |     0 |    +0.0% |  -45.256 |    -2769.3 |    -5339.3 |    342 |
   [INFO RSZ-0051] Resized 1898 instances: 256 up, 0 up match, 0 down, 1642 VT
   [INFO RSZ-0046] Found 215 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 231 hold buffers.
   route_repair: 595 cells added, 1998 resized, 0 removed
   route_changed: wires of 4315 of 4910 changed nets dropped

The setup figures in the repair's table time the changed nets with placement estimates until they are routed
again, so -45.3 ps at SS (342 endpoints, TNS -5.34 ns) is the repair's own estimate, not a routed result. Most of
the gain came from Vt swaps (1,642 cells to SLVT) and 256 size-ups.

Routing the changed nets
------------------------

The 4,910 nets whose pins were added, resized or moved were routed again with every other wire kept. The first
start of the detailed router stopped after about 20 minutes on a pin without access point
(``DRT-1231``, ``u_request_path.g_partition[0].write_data[98]$_DFF_P_/SE`` on the untouched net ``net16480``);
the stage dropped that net's wire too and started again, as designed. The second start ended its first pass with
44,980 markers, more than the 35,365 of the pass's first full route, after 38 minutes at 8 threads and 29 GB.

Not done at the time of writing
-------------------------------

The router's later passes, the repair's timing after routing, finishing, the final report, sign-off and the own
checks of the third pass were still running when this record was written.
