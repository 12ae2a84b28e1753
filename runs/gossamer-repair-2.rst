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

The routed result
-----------------

The router stopped at its 20th pass with 10,549 markers, the same count since its 6th pass:

.. code-block:: text

   44980 14334 13072 10696 10573 10554 10549 10549 ... 10549   (DRT-0199, markers after each pass)

   5396 Short   3599 Lef58EolKeepOut   727 Metal Spacing   488 Lef58SpacingEndOfLine   272 Lef58CutSpacingTable
   66 Cut Short   1 Corner Spacing; 3,083 on M2, 2,626 on M3, 2,260 on M4, 1,307 on M5, the rest above

The markers are spread over many nets, at most 56 on one signal net. The new routes of 4,910 nets could not find
room among the kept wires. On the extracted result the repair's own timing is far off:

.. code-block:: text

   route_repair: corner      setup WNS      setup TNS     hold WNS       hold TNS   slew
   route_repair: slow        -893.0 ps   -554145.5 ps      27.3 ps         0.0 ps    318
   route_repair: typical     -590.9 ps   -237301.6 ps      13.3 ps         0.0 ps    225
   route_repair: fast        -481.2 ps    -80495.7 ps       5.1 ps         0.0 ps    208

The chain went on to finishing and the final report, and a sign-off run was started on that database and stopped
before any result, since its route is broken. Nothing was recorded in ``runs/signoff.csv``.

Cause and fix
-------------

The stage routes a net again when any pin of it was added, moved or resized, and it counted a Vt swap as a resize.
1,642 of the 1,998 resized cells were Vt swaps. Every Vt pair of the library has the same width and pin shapes
(1,272 pairs compared on the routed database, none differs), so a swapped cell needs no new wires. The stage now
compares footprints (width and pin shapes), keeps a swapped cell locked in place with its wires, and routes only
the nets of added, moved or resized cells (commit 134328b). On this repair that would have left the nets of the
595 added cells and of at most 356 cells resized to another size.

Whether the incremental route then ends clean has not been tried. The router stopped improving after its 6th
pass here, and the several hundred buffers of the slew and hold steps may leave it stuck in the same way. The
other way is to destroy every wire and route again along the kept guides, which has not been tried on the top.
