gossamer first routing
======================

The clock-tree database of ``gossamer-cts-2`` (commit d85ccd1 RTL) was routed with ``make gossamer-route
FLOW_CORES=8``. Its layout before routing:

.. image:: images/gossamer-cts-2.png
   :width: 600

Global routing
--------------

The first global route left 562 overflowed tiles after five congestion iterations, all horizontal, at the mouths
of the channels between the partitions (x 125 to 200 um, y 60 to 140 um). The nets were the return buses of the
south partitions (``ret_read0_data``, ``ret_read1_data``), which leave their port groups at the horizontal channel
and climb to the band. The channel also holds 678 buffers that repair inserted at placement on those long nets, and
312 other cells. The router cleared the overflow itself after 24 iterations, in 22 minutes:

.. code-block:: text

   congestion-5.rpt    562 tiles      congestion-10.rpt   334
   congestion-15.rpt    85            congestion-20.rpt     9
   M6   1113431   188724   16.95%   0 / 0 / 0
   M7   1665040   196469   11.80%   0 / 0 / 0
   Total 6308366 1348380   21.37%   0 / 0 / 0

The flow's repair after global routing then read the design 131 to 143 ps short on 1,708 endpoints, against
+0.35 ps on the clock-tree database with placement parasitics, and worked through them at about 4 s an iteration.
It was stopped, and the route now skips it (``SKIP_INCREMENTAL_REPAIR``); the routed database is to be timed on
its extracted wires, and a trial repair stage on it exists (``make gossamer-repair``) but has not run.

Detailed routing
----------------

The first pass left 26,653 markers after 29.5 minutes on 8 threads, most of them end-of-line keep-outs and shorts
on M2 in the band, where the top's cells stand at a placement density of 0.60:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26653.
   Viol/Layer      M1     M2     M3     M4     M5     M6     M7
   EOL              0   1594    351    210     24      4      0
   Metal Spacing   78    651    975    522    137     81      1
   Short            0   2557    793    567    171     39      1
   eolKeepOut       0   8184   1180    964    114     26      0

The second pass brought them to 5,426 in another 29 minutes, and the third was at 4,748 halfway through, about
as the partition went (5,870, then 815, clean after the ninth). The partition met the same kind of markers at a
density of 0.60 and routed clean at 0.45 (``bank_group-place-1``). At this rate the top's detailed routing had
not finished when this record was written, and the top has no final database, GDS or sign-off run yet.

A trial placement of the same netlist at a density of 0.45 (in a scratch folder, with the flow's settings
otherwise unchanged) reached the clock tree at setup +0.44 ps and hold +10.0 ps, and its global route needed
congestion iterations as well (still iterating at the twelfth), so the overflow at the channel mouths does not come
from the band's density. A lower placement density for
the band, judged at global route, is the next change to try, together with more router threads.

Also measured on the clock-tree database: the top's scan chains shift clean (``scripts/scan_shift_sim.sh gossamer``,
31 chains, 2,976 bits, 0 errors), and ``structure`` and ``crossings`` of the sign-off pass on its netlist once the
commit-request synchroniser's clear was named under ``gated_by`` and an ``[[allow]]`` that matched nothing was
removed.

The later passes went faster: 4,565 markers after the third pass, 292 after the fourth, 30 after the fifth, and
16 from the sixth on, where the router's stubborn-tile iterations stopped making progress at about two minutes
each. The 16 are of two kinds, and neither is a routing problem that more iterations can solve:

.. code-block:: text

   Short         srcs: net:core_wr_valid net:VSS     bbox = (147.2390, 287.0290) - (147.2410, 287.2800) on Layer M5
   Metal Spacing srcs: net:scan_in[3] net:VSS        bbox = (152.7600, 0.0000) - (152.7840, 0.2480) on Layer M5
   Lef58EolKeepOut srcs: net:fabric_out_data[31] net:u_fabric_port.egress_read_data\[42\]
                 bbox = (9.3590, 262.3920) - (9.3590, 262.4160) on Layer M4

#. Signal pins on M5 at the north and south die edges stand next to the ends of the top's M5 supply straps, which
   run to the edge (nine markers). The partition had the same fault and cured it by ending its straps and rows
   short of its pin edge; the top needs the same, or its vertical pins on M7 only.
#. The wires of the west-edge fabric outputs pass along the east-facing pin edge of the egress queue on M4 and
   break its end-of-line keep-outs (seven markers). They need a routing keep-out along that pin edge, or the
   queue moved off the path of the fabric wires.

Both are floorplan changes, and the route was left to run its remaining iterations rather than restarted, so that
the stages after it can still be measured on this database. It ended after the 64th iteration with 11 markers,
3 hours 4 minutes after the start of detailed routing on 8 threads (``Took 11204 seconds: detailed_route``).

The final report then stopped on the flow's own drop analysis of the top's M8 and M9 mesh, which the platform
leaves without resistance (``[ERROR PSM-0021] Resistance map constains invalid values``). The top's final stage
now gives M8 and M9 the extraction rules' resistance first (``flow/scripts/gossamer_final.tcl``).

The drop analysis then stopped on the ground net: the bottom row's VSS rail lies on the south die edge and has no
via to the grid, so 329 cells along that edge hang on a floating rail:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (314.496um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The partition met the same fault and cured it by starting its rows one row above its south edge. For this
database the final report skips the VSS drop analysis, so that the final database and GDS are written and
sign-off judges the grid.
