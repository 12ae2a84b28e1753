gossamer late change on the eighth pass, routed on the base's global routes
==========================================================================

The late change on the eighth pass's final database (run ``gossamer-signoff-5``, chain run at commit 41c1204),
routed again after run ``gossamer-eco-4``, whose new global route of the whole top had overflowed and lost setup.

Route on the base's global routes (commit 806aaa2)
--------------------------------------------------

``eco_late_change.tcl`` now drops the wires of every signal net that the change does not touch but keeps each
net's global route from the base (every one of the 52,470 signal nets of the base's final database has one,
counted by a read-only script in a scratch session), gives only the touched nets new global routes
(``global_route -end_incremental``) and routes in detail from those guides; the 1,341 clock nets keep their wires
as before. ``route_changed.tcl`` went back to the content that the base's repair and tune stages ran with, so the
base stages' keys match again: ``make gossamer-final`` with a copy of ``flow/stage.sh`` that stops instead of
running a stage printed "inputs unchanged" for every stage, and ``make gossamer-eco FLOW_CORES=12`` ran the ECO
stage alone, from 10:05 to 11:20.

.. code-block:: text

   eco_late_change: 110 cells added, 0 spares used, 32 removed, 226 nets touched
   eco_late_change: wires of 50982 unchanged signal nets dropped, their global routes kept
   route_changed: wires of 148 of 226 changed nets dropped
   [WARNING GRT-0115] Global routing finished with congestion.
   markers after each pass: 37673 6876 4966 1209 474 250 126 76 64 24 6 5 5 0
   [INFO DRT-0267] cpu time = 08:36:24, elapsed time = 00:53:37, peak = 29362.23 (MB)
   Total wire length = 867248 um.

The detailed route ended with no marker after 14 passes in 54 minutes at 12 threads, and laid 0.1% more wire than
the base (866,207 um) where the new global route of run ``gossamer-eco-4`` laid 12% more.

Timing, without a record: ``signoff run signoff/gossamer_eco.toml --only slack,clocks,electrical -j 6 --out
build/signoff/eco-sta`` on that database:

.. code-block:: text

   OPEN  slack       setup/func/SS: -0.38216 ns, g_context[0].u_stream_context.endpoint[0]$_DFF_P_/QN to
                     u_stream_scheduler.bank_open[2]$_SDFF_PN1_/D; 877 of 17176 endpoints miss, by 37.02 ns
                     setup/func/TT: -0.13889 ns; setup/func/FF: -0.040675 ns
                     hold/func/SS: -0.036051 ns; hold/func/TT: -0.032146 ns; hold/func/FF: -0.03502 ns
   OPEN  clocks      port_skew/func/SS/clk: 0.16753 ns (at most 0.05555); 135 of 3885 port registers over
   OPEN  electrical  slew/func/SS: 219 pins over; worst eco_hold_cleared_1/C 0.703 ns (at most 0.32)

The base's worst path, ``core_rd1_ready`` into partition 2's request copy, reads -201.5 ps here (-224.9 ps in the
base's sign-off). The 32 bank registers of the change lead the list: bank_open[2] at -382.2 ps, bank_open[13] at
-265.6 ps, hold[0] at -242.1 ps. A read-only timing session on the signed-off parasitics showed why: the change
decoded its hold clear once for all 16 banks, and its two clear nets carried 56.1 and 65.7 fF of routed wire
(70.6 and 74.6 fF in all). The ``AND2x2`` reached the ``AO211x2`` gates of the open flags with a slew of 0.41 ns,
``eco_bank_opened_2`` then took 320 ps into 32.5 fF of wire to its register 22 um away, and the ``NAND2x2``
reached the hold gates' C pins with 0.70 ns, the worst slew of the database. ``make check-own-eco`` on the same
database read the same worst setup flat (-0.382 ns at SS), so the 385 ps between flat timing and sign-off in run
``gossamer-eco-4`` did not appear here.

.. image:: images/gossamer-eco-5.png
   :width: 600

This database, the 110 added cells marked (``flow/scripts/layout_boxes.tcl`` with ``LAYOUT_MARK_INSTS`` naming
them, and ``layout_image.py``, by hand on the variant ``eco``).

``make check-own-eco`` on this database (the stage's own results, not sign-off's parasitics): every own check
passed but flat timing, which read func setup -0.382 ns (TNS -37.09 ns) and hold -0.039 ns at SS, setup -0.045 ns
and hold -0.032 ns at FF, and shift-mode hold -0.009/-0.015 ns at SS/FF; SLVT cells 21.38% of the standard cells.

Hold clear decoded by group (commit 0665dd8)
--------------------------------------------

From the cause above, ``eco_late_change_edit.tcl`` now decodes the hold clear once for each group of four banks,
sorted by the x of their hold gates, with a ``NAND2x2`` and an ``AND2x2`` placed as fixed gates at the centroid
of each group's loads, and sizes the priority inverter to ``INVx3``. The edit adds 116 cells (110 before), removes
the same 32 gates and touches 232 nets.

``make gossamer-eco FLOW_CORES=12`` at that commit started at 11:38 and had finished the first pass of its
detailed route (37,917 markers) when the machine was shut down. No database, timing or marker count came from
it, and the build folder went with the machine, the base chain's databases among them. The ECO revision's recorded
sign-off is still that of run ``gossamer-eco-4``.

Next
----

- Rebuild the base chain from an empty folder (``make gossamer-final FLOW_CORES=12``, about six hours from the
  stage times of runs ``gossamer-route-8`` and ``gossamer-signoff-5``), then run the grouped edit's layout
  (``make gossamer-eco FLOW_CORES=12``) and judge it at its sign-off timing before a recorded run.
- The base's own misses (setup -224.9 ps, port skew, slew) stand under the ECO's too; the late change cannot close
  on a base that is open.
