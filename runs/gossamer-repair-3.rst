gossamer repair on the routed wires, fifth pass
===============================================

The repair stage (``flow/scripts/route_repair.tcl``) routes again only the nets whose pins it changed and keeps
every other wire. On the third pass those nets ended with 10,549 markers (run ``gossamer-repair-2``). Before the
fifth pass reached the stage, the routing step was tried on the routed partition, which takes minutes rather than
hours.

Routing an unchanged database again
-----------------------------------

The stage's routing step (``route_changed_nets`` in ``flow/scripts/route_changed.tcl``) was run on the partition's
routed database (``bank_group`` ``5_route.odb``, run ``bank_group-signoff-4``) with no netlist change at all, once
after the stage's extraction and once without it. Both first passes ended with the same markers, so the extraction
(which copies the wires aside and puts them back) leaves the wires as they were:

.. code-block:: text

   route_changed: wires of 0 of 0 changed nets dropped
   [INFO DRT-0199]   Number of violations = 215.

All 215 were ``Metal Spacing`` markers on M1 and M2 between the clock tree's root nets
(``clknet_0_u_west_channel.u_write.merge_clk`` and the like) and the rails, 137 of them naming ``VSS`` or ``VDD``.
The tree builder gives its root nets a rule of double spacing; the first route met it, but a second route measures
the kept wires against it at the cells' pins and cannot mend them. The first optimization pass left all 215 after
7 minutes. With the rules taken off the 46 nets that carry one, the same run ended its first pass with none and
finished in 3.4 minutes. The step now takes the rules off before it routes (commit 80cd8b4).

A large change on the partition
-------------------------------

The whole stage was then run on a copy of the partition's routed database (variant ``repair-trial``, one thread)
with the hold margin raised from 25 to 45 ps, so that it would change many nets:

.. code-block:: text

   route_repair: slow          59.2 ps         0.0 ps      45.3 ps         0.0 ps      0     (before)
   route_repair: fast         264.7 ps         0.0 ps      18.7 ps         0.0 ps      0
   [INFO RSZ-0046] Found 2123 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2509 hold buffers.
   route_repair: 2969 cells added, 0 resized, 0 swapped to another Vt, 0 removed
   route_changed: wires of 2834 of 5803 changed nets dropped
   6616 1311 919 355 222 132 115 105 16 13 2 2 0                                      (markers after each pass)
   route_repair: slow        -156.0 ps     -1100.9 ps      47.2 ps         0.0 ps     10     (after)
   route_repair: fast         121.6 ps         0.0 ps      41.4 ps         0.0 ps      5

The 5,803 changed nets routed clean in 13 passes among the kept wires, and the session took 61 minutes on one
thread. The routing step converges on a change of this size.

The timing did not hold. The worst setup path after the repair runs from ``east_req_write_data[109]`` through six
hold buffers in a chain (105.0, 65.1, 64.7, 31.2, 25.0 and 42.6 ps at SS), and the port's own net carries
34.3 fF, although the first buffer stands 13.5 um from the pin: the new nets were routed around the crowded pin
area. The hold repair judged its setup cost on placement estimates, which missed it by over 200 ps. A hold margin
of 45 ps at the partition's inputs, whose minimum input delay is zero, is far beyond what the flow asks for, so
this is a trial of the routing step and not of the repair's settings.

The repair of the fifth pass
----------------------------

The stage ran in the chain (``make -f flow/flow.mk gossamer-final FLOW_CORES=12``, commit e3f1257 with the
routing step of commit 80cd8b4) on the fifth pass's routed top (run ``gossamer-route-5``):

.. code-block:: text

   route_repair: slow        -342.8 ps   -217676.6 ps     -48.7 ps       -98.6 ps    580     (before)
   [INFO RSZ-0038] Inserted 421 buffers in 595 nets.
   [INFO RSZ-0099] Repairing 187 out of 1871 (10.00%) violating endpoints...
       final |  0 | 1484 | 0 | 0 | 0 | +0.0% | -69.973 | -5548.6 | -16762.6 | 804 | u_stream_scheduler.bank_open\[5\]...
   [INFO RSZ-0051] Resized 1484 instances: 272 up, 0 up match, 0 down, 1212 VT
   [INFO RSZ-0032] Inserted 276 hold buffers.
   route_repair: 697 cells added, 423 resized, 1157 swapped to another Vt, 0 removed
   route_changed: non-default rules taken off 168 nets
   route_changed: wires of 1615 of 2312 changed nets dropped

The setup repair worked about 45 minutes, held at -150 ps from its 190th move to its 250th, and ended at -70.0 ps
by its own estimate with 804 endpoints still failing. The 1,157 cells that only changed Vt kept their wires (the
library's Vt pairs differ only in the implant layers and the ``FOREIGN`` name), so 2,312 nets were routed again.

The routing of the changed nets did not converge:

.. code-block:: text

   start 1: 53590 11269                   [ERROR DRT-1231] Pin g_context\[1\].u_stream_context.row_start\[47\]$_SDFF_PN0_/SI
                                          does not have access point
   start 2: 62956 20560                   [ERROR DRT-1231] Pin g_context\[1\].u_stream_context.index\[7\]$_SDFF_PN0_/SI ...
   start 3: 72203 29791 26442 22853 21958   (stopped by hand)

Each start stopped in its third pass on a scan input without an access point, on a net that the repair had not
touched, and the step dropped that net's wire and started again, as the signoff guide advises. Each start began
with more markers than the one before. The stopped router probably leaves its partial routes in the database, but
that was not checked. The first pass of the first start had 53,590 markers, more than the full route's first pass
(39,746). The third start got past its third pass and had 21,958 markers after its fifth, 81 minutes after the
first start; it was stopped there, since the fix below needs the stage to run again in any case. The pass has no
repaired database, and the finishing, final and sign-off stages did not run on it.

Fix
---

The partition's trial above was run again with every wire dropped after the incremental global route (variant
``repair-all``, four threads beside the top's run). The whole session took 23 minutes:

.. code-block:: text

   route_changed: wires of 2834 of 5803 changed nets dropped
   route_changed: wires of 17186 more nets dropped for a full route
   7528 1486 1275 399 205 10 9 9 0                                                    (markers after each pass)
   route_repair: slow        -157.8 ps     -1070.5 ps      44.8 ps         0.0 ps     10     (after)
   route_repair: fast         122.7 ps         0.0 ps      40.1 ps         0.0 ps      4

.. image:: images/bank_group-repair-1.png
   :width: 600

The partition after the trial's full route (variant ``repair-all``, ``5_4_repair.odb``). The top's repair wrote no
database, since its route was stopped.

The full route from the global routes ended clean in 9 passes, and its slack is within 1.8 ps of the kept-wire
route's (-156.0 ps at SS, hold 41.4 ps at FF).


The stage now routes the whole top again from the global routes after the repair (``ROUTE_REPAIR_SCOPE = all``):
it drops every signal wire once the incremental global route has routed the changed nets, and the detailed router
starts from the guides as in the first route, which ended with 4 markers after 20 passes in 82 minutes. The
signoff guide reports the same choice on a block, with the slack within 7 ps of the kept-wire route. The late
change keeps the kept-wire route of its few touched nets.
