gossamer late change on the routed top
======================================

The late change (``eco/late_change.patch``; the plan, section Late change) is made by
``flow/scripts/eco_late_change.tcl`` on the base's final routed database, in the flow variant ``eco``
(``make gossamer-eco``). The edit (``flow/scripts/eco_late_change_edit.tcl``, equivalent to the ECO RTL since commit
e211554) adds 74 cells beside the write picker and touches 132 nets; only those nets are routed again, among the
kept wires, with the routing step of ``flow/scripts/route_changed.tcl``.

.. image:: images/gossamer-tune-1.png
   :width: 600

No run wrote a routed ECO database, so the picture is the base database that the edit starts from (run
``gossamer-signoff-3``); the markers lie in its band's west half, x = 31.8 to 159.6 um, y = 227.3 to 271.9 um.

Runs on the sixth pass
----------------------

.. list-table::
   :header-rows: 1

   * - base database
     - edit and routing
     - markers after each pass
     - end
   * - final, before the SLVT swaps
     - no padding; marker rounds on the old guides
     - 1463 726 672 557 554, then 554 to pass 20; round 1 (341 nets): 5009 888 745 588 561 560 554, then 554
     - stopped in round 2 (run ``gossamer-tune-1``)
   * - final with the SLVT swaps (run ``gossamer-signoff-3``)
     - two free sites beside each new cell
     - stopped before routing: ``set_placement_padding -instances`` takes timing instances, not database ones
       (STA-0126)
     - fixed in commit 1399378
   * - same
     - padded; marker rounds with new global routes
     - 1419 747 706 572 571, then 571 to pass 20
     - the first marker round stopped on a spare cell's pin, which is dont_touch (ODB-0370)

Each run also lost about ten minutes to one scan-enable net whose pin next to the change had no access point
(DRT-1231 on ``u_return_path.u_rd1_buffer.g_entry[1].data_q[124]$_SDFF_PP0_/SE``, net ``net16503``); the routing
step drops that net's wire and starts again, as it is written to.

The padding changed little: 1,419 markers after the first pass against 1,463, and 571 left against 554. The
marker rounds now skip the spare cells' pins, and each routing of the late change ends after eight passes, since
the markers settle by the fifth.

With both fixes (commit after 1399378, ``make gossamer-eco FLOW_CORES=12``), the marker rounds ran and did not
help either; the run was stopped after its second round, before the antenna repair and the fill:

.. code-block:: text

   route_changed: wires of 58 of 132 changed nets dropped
   route_changed: wires of 1 nets without pin access dropped: net16503
   1419 747 706 572 571 571 571 571 571
   route_reguide: round 1, 344 nets in markers routed globally again
   5551 965 752 594 573 572 571 571 571
   route_reguide: round 2, 344 nets in markers routed globally again
   5546 958 683 595 572 571 571 571 571

The 571 markers (292 shorts, 176 end-of-line keep-outs, 37 metal spacing, 30 end-of-line spacing, 28 cut spacing,
8 cut shorts) lie between x = 31.8 and 159.6 um and y = 227.3 and 271.9 um, the band's west half around the write
picker and the fabric port. New guides for the nets in them end at the same count, so the faults are not in the
routes of those nets alone: the change's 74 cells and their 132 nets do not fit among the kept wires there. Not
tried yet: dropping every wire in a window around the change, or moving the change's gates to spare rows.

Routing a window around the change
----------------------------------

Reading the 571 markers of that run (``eco_route_drc.rpt``): they lie at x = 120 to 160 um and y = 230 to 260 um
for the most part, and many are runs of equal shorts between a new net and a kept one on one track, one at each
router window. The new net ``u_stream_scheduler.ingress_head_match_buffered[4]`` and the kept net ``net16952``
share an M4 track at y = 247.15 um from x = 59.8 to 95.8 um, with a short every 4 um. The router mends a short
inside one window, but not two nets that enter and leave every window on the same track, and new global routes
for the nets in markers gave the same result.

``flow/scripts/route_window.tcl`` (commit bc90bd6) therefore also drops the wires of every signal net whose global
route crosses the bounding box of the new cells widened by 10 um, and the detailed router lays that area out again
on those nets' own global routes; the clock nets keep their wires. The window is (21.27, 234.08) to
(168.33, 262.18) um; it holds 15,704 signal nets (443 clock nets kept), since the band's long nets cross it, so
15,705 of the 15,779 nets handed to the router lose their wires. This is no longer the few touched nets that the
plan's rule for the late change names: about 30% of the top's signal nets are routed again, on their old global
routes.

Its run (``make gossamer-eco FLOW_CORES=12`` at commit bc90bd6) had no pin-access stop this time, and the markers
fell on every pass, where those among kept wires had settled at 571:

.. code-block:: text

   route_window_nets: window (21.27, 234.08) to (168.33, 262.18) um
   route_window_nets: 15704 signal nets in the window, 443 clock nets kept
   route_changed: wires of 15705 of 15779 changed nets dropped
   32135 6345 4497 1326 527 240 157 118 62
   route_reguide: round 1, 53 nets in markers routed globally again

The first pass took about 10 minutes, the later ones 1 to 5. The 62 markers after the ninth pass are 28 shorts,
28 end-of-line keep-outs, 3 metal spacing and 3 cut spacing faults, on M2 to M4. The run was stopped at the
session's end during its first marker round, so it wrote no database: the ECO revision still has no routed
database, sign-off run, own checks or views, and the slack of the rerouted nets is not measured. Next: let the run
finish (``make gossamer-eco FLOW_CORES=12``, its marker rounds then the antenna repair and fill), and sign it off.
