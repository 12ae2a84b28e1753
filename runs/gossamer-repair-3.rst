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
