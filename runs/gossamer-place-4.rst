gossamer placement at the 5% target
===================================

Five placements of the top were made on the partition's routed abstract (``bank_group-signoff-2``), each timed at the
slow corner with placement parasitics and ideal clocks in a session of its own, as in ``gossamer-place-3``. Four
RTL changes and one flow change took the worst slack from -108 ps to -3.5 ps. Each RTL change kept the port traces
of all twelve bench runs equal to the first verified loop (``make trace``).

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - WNS (ps)
     - TNS (ns)
     - worst endpoint
   * - b5acf84 (``gossamer-place-3``)
     - restructured loop
     - -108
     - -26.3
     - ``req_write_data``
   * - 30ef395
     - write pick worked out for each slot 0 context beside the slot 0 pick
     - -63.8
     - -5.45
     - ``req_write_data``
   * - 1ae5dbd
     - write slot built for each ready combination and selected by the readies
     - -14.6
     - -0.39
     - ``bank_count``
   * - ddb4b3d
     - walk registers and request slots on plain enables instead of clock gates
     - -241
     - -112
     - ``index``
   * - 5343939
     - walk registers select their next state by the grant in a kept module; request slots load every cycle
     - -68.0
     - -2.40
     - ``write_from``
   * - f0fa895
     - setup repair after placement resizing (``flow/scripts/place_repair.tcl``)
     - -3.5
     - -0.018
     - 

The first change moved the write pick beside the slot 0 pick. Synthesis without wires put the ready select 118 ps
earlier (805 to 687 ps) and the write-data path from +2.8 to +87.7 ps. The second built the write slot's data,
address and valid for each of the four ready combinations, so that the one-hot grant's fan-out to the 128 data bits
starts before the ready select and not after it.

A trial clock tree on the 1ae5dbd placement (the tree alone, with the clock wires estimated on M5) then showed the
clock gates on the grant. The walk registers of each context and the three request slots sat behind gates enabled by
the grant, and a gate's clock arrives at the root of its branch, 150 to 300 ps before the registers that launch the
grant:

.. code-block:: text

   ICG g_context[5].u_stream_context.u_walk_gate.u_icg   clk_arrival 557.6   (registers median 766.2)
   -301.72 g_context[5].u_stream_context.u_walk_gate.u_icg/ENA
   -229.06 u_request_path.u_write_gate.u_icg/ENA

Plain enables (ddb4b3d) removed the gates but placed at -241 ps, because synthesis folded the grant into the carry
chains of the index increments (``OR3`` chain from the ready select to ``index[39]``). Commit 5343939 works out
each context's walk state with and without the grant and lets the grant select in a kept ``late_select``, and
lets the request slots load in every cycle, zeros when idle, since the return path and the partitions take the
fields only with their valid bits. Its remaining misses were weak cells on long wires (an ``OR3x1`` of 97 ps after a
buffer with a fan-out of 29), which the flow repaired only after the clock tree. A setup repair after placement
resizing cleared them in 18 seconds:

.. code-block:: text

   repair_timing -repair_tns 100 -setup -verbose
   worst slack max 0.01
   tns max 0.00
   (after detailed placement)  wns max -3.49   tns max -17.70

.. image:: images/gossamer-place-4.png
   :width: 600

The floorplan and scan check passed on the placed database (8 of 8, 15 chains, longest 479 flops, 7,036 scan
flops). Regrouping each chain by clock net after stitching cut the clock changes along a chain from about 400 to
between 10 and 35. The 108 spare cells and 14 tie cells stand around the scheduler's median at (147.5, 253.6) um.

Trial trees on the 5343939 placement put the registers at a median of 763 to 770 ps at the slow corner, since the
tree builder delays them to meet the partitions' 277 ps of internal latency. With 5% OCV on both sides and only
15 ps of common path credited, about 1,300 endpoints fall 100 to 165 ps short before repair, which the repair after
the tree has to recover. The hold misses of the trial tree on the 1ae5dbd placement were 173 endpoints, the worst -96 ps, against 7,496
in ``gossamer-cts-1``. Not run in this record: clock tree with repair, routing.
