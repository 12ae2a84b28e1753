gossamer late change on the seventh pass, routing a window (stopped)
=====================================================================

``make gossamer-eco FLOW_CORES=8`` on the seventh pass's final database (run ``gossamer-signoff-4``, chain at
commit 976341d), beside that database's sign-off run and own checks. Two starts; neither wrote a database.

First start: the edit stopped on a scan chain
---------------------------------------------

The edit walks every ``clk`` chain from its scan input to find the flag's neighbours, through port and hold
buffers. It stopped on chain 9 after 2.5 minutes:

.. code-block:: text

   eco_late_change: chain 8 holds 484 flops up to scan_out[8]
   Error: eco_late_change.tcl, 17 eco_late_change: chain 9 reaches no scan output

Walking chain 9 on the final database with the same search (a read-only OpenROAD script) showed the chain
unbroken: the seventh pass's repair had put eight hold buffers in series (``hold20354`` to ``hold20008``, all
``BUFx2_ASAP7_75t_R``) on the link from ``g_context[3].u_stream_context.color[4]`` to
``g_context[1].u_stream_context.color[4]/SI``, and the edit's search stopped after eight nets. The search now goes
24 buffers deep, as the project's chain check does (commit 0294e8d).

Second start: the edit and the window route
-------------------------------------------

The edit repeated the trial's result on the routed database; the flag flop found no spare scan flop near the head
registers and was added on an existing leaf and chain:

.. code-block:: text

   eco_late_change: 108 free spare cells
   eco_late_change: no spare scan flop within reach of the head registers, u_fabric_port.ingress_priority$_SDFF_PN0_ added
   eco_late_change: chain 9 holds 483 flops up to scan_out[9]
   eco_late_change: u_fabric_port.ingress_priority$_SDFF_PN0_ clocked by clkbuf_leaf_104_clk_regs, 2.948 um away
   eco_late_change: chain 2, u_fabric_port.slot_routed\[1\]$_DFF_P_ -> u_fabric_port.ingress_priority$_SDFF_PN0_ -> u_fabric_port.ingress_head_context\[2\]$_DFF_P_
   eco_late_change: 74 cells added, 0 spares used, 132 nets touched
   route_window_nets: window (21.27, 230.84) to (169.95, 262.18) um
   route_window_nets: 17616 signal nets in the window, 500 clock nets kept
   route_changed: wires of 17617 of 17691 changed nets dropped
   [ERROR DRT-1231] Pin _36863_/A does not have access point
   route_changed: wires of 1 nets without pin access dropped: net12645

The router stopped once in its first pass on the pin that also stopped the marker rounds of the finish stage (run
``gossamer-signoff-4``), dropped that pin's net and started again. Markers after each pass, 8 threads:

.. code-block:: text

   42614 16708

Each pass took 18 to 19 minutes (peak 29.0 GB), against about 10 minutes for the first and 1 to 5 for the later
ones on the sixth pass at 12 threads, where the markers went 32135 6345 4497 (run ``gossamer-eco-1``). At that
rate the twenty passes, the marker rounds and the final report would not have ended within the session, and the
memory was needed for the finish stage's routing (both near 25 GB). The run was stopped after its second pass, at
04:56; it wrote no database.

Result
------

Neither start wrote a database, so this record has no layout picture; the new cells' places are in the edit's log
lines (``eco_late_change: added ...``, for example ``eco_write_ahead_15 AO21x2_ASAP7_75t_SL (132.840, 246.240)``),
all within the window named above. The base database that the edit starts from is drawn in run
``gossamer-signoff-4``.

The ECO revision has no routed database, sign-off run, own checks or views on the seventh pass. The edit itself
stands: 74 cells added, 0 moved, 132 nets touched, the flag on an existing ``clk`` leaf 2.9 um from its buffer and
in chain 2 (484 flops, at most 500). Its window holds 17,616 signal nets, 1,912 more than on the sixth pass;
the window reaches 3.2 um further south and 1.6 um further east, and the nets of the repair's new buffers cross
it too; which of these adds the nets was not measured. Next: run the late change on the final database of the
finish stage (commit of this record), at 12 threads and alone, from the start of a session.
