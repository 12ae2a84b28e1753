gossamer repair on the routed wires, first trials
=================================================

The repair stage (``make gossamer-repair``, ``flow/scripts/route_repair.tcl``) now runs in one session between
route and finish. It reads ``5_route.odb``, times it on the extracted wires at the slow, typical and fast corners,
removes the fillers, opens the global route incrementally, repairs slew and capacitance, setup (sizing alone,
100 iterations at most) and hold, legalizes the added and resized cells with every other cell locked, and routes
again only the nets whose pins changed (``flow/scripts/route_changed.tcl``, which ``make gossamer-eco`` now uses
too). It then fills, connects the supplies, writes ``5_4_repair.odb``, and times the result the same way. The
finishing stage reads that database in place of ``5_route.odb``.

.. image:: images/gossamer-route-2.png
   :width: 600

The routed database of the second pass on which the repair trials ran.

Both trials ran on a copy of the second pass's routed top (RTL of commit d85ccd1, ``runs/gossamer-route-2.rst``),
through make at ``FLOW_CORES=6``, with the hold repair alone (``ROUTE_REPAIR_STEPS=hold`` on make's command line),
to see whether the router keeps the existing wires.

Why the earlier stage started over
----------------------------------

The earlier stage extracted the routed wires with OpenRCX in its first session and wrote the database after it.
``extract_parasitics`` rewrites every net's wire in its own order first, and the detailed router reads such wires
as broken. On ORFS's own gcd example in ASAP7 the router's first pass on the routed database counted 4 markers
and changed the wires of 6 nets; after an extraction in the same session it counted 5,698 markers and reported 52
nets unconnected (``DRT-0206``). With each wire copied before the extraction and put back after it, the count was
4 again. On the top, a detailed route of ``5_route.odb`` without extraction counted 0 markers at 10% of its first
pass (stopped there for memory). The stage now copies the wires around each extraction
(``flow/scripts/route_repair_common.tcl``) and reads the SPEF reduced, once a corner.

Two more limits of this OpenROAD build were met on the small example and worked around:

- The setup repair's buffering and unbuffering moves build trees from the global routes, and stop on a route read
  back from the database (``RSZ-0074 Failed to build tree from global routes``). The setup repair now sizes alone
  (``-sequence sizeup``). Pin swaps were left out too, since each swap sends the cell's nets back to the router
  for little gain (36 swaps on the example, whose setup read 12 ps worse once they were routed).
- Netlist edits made before ``global_route -start_incremental`` crash the global router's callback
  (``grt::GlobalRouter::addDirtyNet``), so every repair runs inside the incremental global route, with placement
  estimates for the nets that it changes.

Timing before the repair
------------------------

The script's own figures on the extracted wires agree with sign-off's on the second final database (setup
-118.1 ps and hold -64.7 ps at SS, 282 slew pins):

.. code-block:: text

   route_repair: corner      setup WNS      setup TNS     hold WNS       hold TNS   slew
   route_repair: slow        -118.1 ps    -44983.2 ps     -64.7 ps     -7901.9 ps    282
   route_repair: typical       61.9 ps         0.0 ps     -47.6 ps     -5303.1 ps     27
   route_repair: fast         150.8 ps         0.0 ps     -53.7 ps     -4162.7 ps     22
   route_repair: slew violators 284, capacitance violators 0

Trials
------

The hold repair found 455 endpoints and reported 379 hold buffers; the session counted 973 new cells, which the
detailed placer legalized with a displacement of 3.5 um at most. 1,733 nets changed. Their wires were already
gone from the database when the stage came to drop them, and the global router routed them again.

.. code-block:: text

   [INFO RSZ-0046] Found 455 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 379 hold buffers.
   route_repair: 973 cells added, 0 resized, 0 removed
   route_changed: wires of 0 of 1733 changed nets dropped

The detailed router then kept the existing wires. Its pin access took 4 min 30 s, and its first pass counted:

.. code-block:: text

       Completing 10% with 0 violations.
       elapsed time = 00:04:18, memory = 17410.11 (MB).
       Completing 20% with 738 violations.
       elapsed time = 00:11:12, memory = 25788.43 (MB).
       Completing 30% with 780 violations.
       elapsed time = 00:13:09, memory = 26081.62 (MB).
   [ERROR DRT-1231] Pin g_context\[4\].u_stream_context.load_index\[3\]$_SDFF_PN0_/SE does not have access point

against 970,394 markers at 20% of the first pass in the earlier stage. The router stopped on a pin of an
unchanged register about 20 minutes into its first pass. The whole session took 40 min 45 s, and its largest
process held 28.3 GB.

The stage drops the wire of the net named in such an error and routes again. The first trial's parser read the
escaped brackets of the name as Tcl list syntax and found no net, so the session ended. The second trial first
ran the router's pin access and looked for pins without a preferred access point, which found none (the check
was removed again), then met the same error at the same place, dropped the wire of the scan-enable net
``net15283`` and started the router again:

.. code-block:: text

   route_changed: wires of 1 nets without pin access dropped: net15283
   [INFO DRT-0165] Start pin access.

The second start carried the first start's 780 markers into its first pass and passed the place where the
router had stopped:

.. code-block:: text

       Completing 10% with 780 violations.
       elapsed time = 00:03:43, memory = 26642.89 (MB).
       Completing 20% with 1540 violations.
       elapsed time = 00:08:01, memory = 26548.78 (MB).
       Completing 30% with 1582 violations.
       elapsed time = 00:09:31, memory = 26724.97 (MB).
       Completing 40% with 1582 violations.
       elapsed time = 00:15:32, memory = 27256.90 (MB).

It was stopped there, after 1 h 0 min of session and 28.9 GB at most, to leave the machine's memory to another
top route.

What failed or was not run
--------------------------

- No trial reached the end of the routing, so there is no timing after the repair, no count of passes or of
  markers left, and no ``5_4_repair.odb``. Each start of the router costs about 40 minutes of its first pass on
  6 threads whatever the size of the change, and a retry after ``DRT-1231`` starts it again.
- The full repair (slew, setup and hold) has not run on the top, nor have the finishing and final stages on a
  repaired database.
- The hold repair's own count (379 buffers) and the 973 new cells disagree; the extra cells have not been
  looked at.
- The ECO script now calls the same routing step; ``make gossamer-eco`` has not been run since.
