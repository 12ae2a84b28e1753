gossamer late change on the seventh pass, window route to its end (failed)
==========================================================================

The late change on the seventh pass's final database (run ``gossamer-signoff-4``, chain at commit 976341d), its
window route let run to its end this time. Three starts; none wrote a database, so the ECO revision still has no
routed database, sign-off run, own checks or views, and this record has no layout picture.

First start (commit 14e49cc)
----------------------------

``make gossamer-eco FLOW_CORES=11``, 06:45 to 08:30, beside clock trial 2 (run ``gossamer-clock-trial-2``). The base's
finish stage ran again first (its key had been removed by a stopped trial) and wrote the same ``6_1_fill.odb`` size
as before; the final stage's inputs were unchanged. The edit stood as in run ``gossamer-eco-2`` (74 cells added,
0 moved, 132 nets touched), and the window's 17,617 nets were routed again:

.. code-block:: text

   [ERROR DRT-1231] Pin _36863_/A does not have access point
   route_changed: wires of 1 nets without pin access dropped: net12645
   42614 16708
   [ERROR DRT-1231] Pin g_context\[4\].u_stream_context.buffer_entry0\[38\]$_DFF_P_/SE does not have access point
   route_changed: wires of 1 nets without pin access dropped: net16376
   47689 21839 19721 16415 15612 15165 15000 14981 14990 14962 14953 14947 14946, then 14946 to the twentieth pass

The second attempt stopped at the start of its third pass on a flop's scan-enable pin, and the third attempt, from
the same changed nets with that pin's net added, settled at 14,946 markers (6,819 end-of-line keep-outs, 5,078
shorts, 1,308 metal spacing, 1,248 end-of-line spacing, 383 cut spacing, 102 cut shorts, 8 rechecks), with markers
far outside the window as well (x = 9.4 um). Its later passes took no time. The run was stopped in its first marker
round. That round's global route wrote its congestion report into the working folder as a file named ``\001``,
not into the named report; the file was deleted.

Second start (commit e16b22f)
-----------------------------

On the reading that a stopped attempt leaves its wires in the database, each retry of ``route_changed_nets``
(``flow/scripts/route_changed.tcl``) now drops the changed nets' wires again (every signal wire with scope
``all``), adds the blocked pins' nets to the changed set and allows six attempts. The base's repair, tune and
finish logs show no retry, so the base's databases do not depend on this branch; the ECO stage was started on its
own with ``flow/stage.sh gossamer eco final ... -- make -f flow/flow.mk gossamer-eco-steps FLOW_CORES=11``, so that
the base chain did not run again. It repeated the first start to the second stop and showed the reading wrong:

.. code-block:: text

   route_changed: attempt 2 stopped on a pin without access point; wires of 0 nets dropped again

No changed net had a wire after the stop. The run was stopped there, since its third attempt would repeat the
first start's.

Third start (commit 22093e6)
----------------------------

The pin ``_36863_/A`` belongs to a cell that the tune stage swapped from RVT to SLVT, after the global-route stage
had found the pins' access points. ``route_changed_nets`` now runs ``pin_access`` (with the flow's process-node
and via-in-pin settings) before detailed routing. Same command at 14 threads, 09:26 to 11:09:

.. code-block:: text

   [INFO DRT-0078]   Complete 8985 pins.
   [INFO DRT-0081]   Complete 746 unique inst patterns.
   [ERROR DRT-1231] Pin _36863_/A does not have access point
   42614 16708
   [ERROR DRT-1231] Pin g_context\[4\].u_stream_context.buffer_entry0\[38\]$_DFF_P_/SE does not have access point
   47689 21839 ... 14946, then 14946 to the twentieth pass
   52904 23523     (first marker round, new global routes for the nets in markers)
   [ERROR DRT-1231] Pin g_context\[2\].u_stream_context.buffer_entry1\[74\]$_DFF_P_/SE does not have access point
   Error: eco_late_change.tcl, 28 DRT-1231

``pin_access`` changed nothing: the same stops and the same markers, to the marker. The marker round
(``flow/scripts/route_reguide.tcl``) has no retry, so the third pin-access stop ended the stage. A read of the tune
stage's database (``5_5_tune.odb``, a scratch script) found a preferred access point stored on ``_36863_/A``, so
the stored access points do not tell which pins the router will refuse.

Reading
-------

- The router refuses pins of kept nets that it rips up after its first pass; the three seen are a swapped NOR3 and
  two flops' scan-enable pins in contexts 2 and 4, none of them among the new cells.
- A retry in the same session after a stop in a later pass does not converge (14,946 markers, fixed from the
  thirteenth pass), though the database holds no wire of the changed nets; a retry after a stop in the first pass
  converged as a first attempt does (42,614 and 16,708). The router keeps something across the stop that the
  database does not show; that is a reading, not a measurement.
- Next: start each retry in a new OpenROAD session, with the blocked pins' nets among the changed nets from the
  start (the edit repeats exactly), and give the marker rounds the same handling. The window of 17,616 nets (about
  30% of the top's signal nets) stays a departure from the plan's rule that only touched nets are routed again.

The partitions were not touched by these runs; their views were not compared since nothing was written.
