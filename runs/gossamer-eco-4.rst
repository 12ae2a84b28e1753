gossamer late change on the eighth pass, every signal net routed again
======================================================================

The late change on the eighth pass's final database (run ``gossamer-signoff-5``, chain at commit 41c1204), with the
hold clear of the fourth correction in its edit (commit 2908e05).

Window route (stopped)
----------------------

``make gossamer-eco FLOW_CORES=8`` at commit c297123, beside the base's first recorded sign-off, 05:20 to 06:06.
The edit stood as on the clock-tree database (run ``gossamer-eco-trial-4``): 110 cells added, 0 moved, 32 base gates
replaced, 226 nets touched, the flag flop on the existing leaf ``clkbuf_leaf_5_clk_regs`` 1.2 um away and in chain
0 between ``u_fabric_port.slot_data[31]`` and ``u_fabric_port.slot_context[0]``. The window, every signal net
whose global route lies within 10 um of the new cells, held 29,923 nets, and its first pass among the kept wires
ended with 33,805 markers after about 25 minutes:

.. code-block:: text

   eco_late_change: 110 cells added, 0 spares used, 32 removed, 226 nets touched
   route_changed: wires of 29845 of 29923 changed nets dropped
   [INFO DRT-0199]   Number of violations = 33805.

On the seventh pass the same kind of route had fallen from 42,614 to 16,708 and then settled at 14,946 markers
(run ``gossamer-eco-3``), while the repair stage's full routes of the same top ended with 0 markers on this pass
and 1 on the seventh. The run was stopped in its second pass.

Every signal net routed again (commit be88f93)
----------------------------------------------

``route_changed_nets`` got a scope ``signal``, which drops every signal wire as scope ``all`` does but keeps the
1,341 clock nets' wires (signal type ``CLOCK``), so the clock tree stays as routed; the clock leaf that gains the
flag flop is a touched net and is routed again. The late change now routes with it, and
``flow/scripts/route_window.tcl`` is no longer used. ``make -f flow/flow.mk gossamer-eco-steps FLOW_CORES=12`` ran
from 06:07, beside the base's second recorded sign-off, its own checks, its views and CI. It was run without the
stage wrapper, because the changed ``route_changed.tcl`` is an input of the base's repair and tune stages too and
``make gossamer-eco`` would have run them again. The base stages use scope ``all``, which is unchanged.

.. code-block:: text

   route_changed: wires of 148 of 226 changed nets dropped
   route_changed: wires of 50982 more nets dropped for a full route
   [INFO GRT-0018] Total wirelength: 1092105 um
   [INFO GRT-0303] Global routing runtime = 00:38:26
   Total overflow 45 (M2 8, M3 2, M4 10, M5 6, M6 17, M7 2), after its congestion iterations
   markers after each pass: 36689 5860 3827 645 102 19 8 0
   [INFO DRT-0267] cpu time = 07:25:43, elapsed time = 00:44:30, memory = 23512.61 (MB), peak = 29566.57 (MB)
   [INFO ANT-0002] Found 0 net violations.
   eco_late_change: wrote build/flow/gossamer/results/asap7/gossamer/eco/6_1_fill.odb

The global route with the clock wires kept took 38 minutes and ended with 45 overflows and 11% more wire than the
repair stage's full global route (987,411 um, no overflow), which routes the clock nets too.
The detailed route ended clean after 8 passes in 45 minutes at 12 threads, against 14 passes and 49 minutes for the
repair stage's full route, and the marker round had nothing to do. The flow's final report and GDS followed
(``do-6_report do-gds`` in the variant ``eco``), so the ECO revision has its first routed database, written at
07:42.

.. image:: images/gossamer-eco-4.png
   :width: 600

The ECO's final database, the 110 added cells marked (``flow/scripts/layout_boxes.tcl`` with
``LAYOUT_MARK_INSTS`` naming them, and ``layout_image.py``, by hand on the variant ``eco``).

The flow reports no timing here (``SKIP_REPORT_METRICS``), so the routed ECO's slack is known only from its
sign-off run below.

Sign-off
--------

``signoff run signoff/gossamer_eco.toml -j 12 --out build/signoff/gossamer_eco --record`` at commit 89e9e64, with
pending rows for slack, clocks and slew written before the run from the base's misses (62 minutes at -j 12;
wire length 969,864 um against the base's 866,207):

.. code-block:: text

   SIGNOFF FAIL gossamer_eco (not signed off): 26 passed; failed: frozen; open: slack, clocks, electrical;
     not applicable: antenna, rebuilt, faults, record
   PASS  routing, drc, lvs, ir (1.45%), equiv, gatesim, mutants, bench, goals (eco_cells 110)
   OPEN  clocks      port_skew/func/SS/clk: 0.17398 ns (at most 0.05555); 115 of 3885 port registers over
   FAIL  frozen      placement: 32 changes: _63150_ (removed), _63151_ (removed), _63152_ (removed), _63153_ (removed),
                     _63154_ (removed) and 27 more
                     note: clock_tree: frozen.except allows 1 changes
   OPEN  slack       setup/func/SS: -0.59156 ns, u_bank_group_2/west_ret_read0_data[63] to
                     u_return_path.u_slot0.slot_data[63]$_DFF_P_/D; 976 of 17176 endpoints miss, by 53.08 ns
                     setup/func/TT: -0.38397 ns; setup/func/FF: -0.29008 ns
                     hold/func/SS: -0.02042 ns; hold/func/TT: -0.021527 ns; hold/func/FF: -0.035447 ns (131 endpoints)
   OPEN  electrical  slew/func/SS: 693 pins over; worst _56366_/A 2.322 ns (at most 0.32)
                     capacitance/func/SS: 28 pins over; worst place14129/Y 129.8 fF (at most 92.16)

The frozen check counts the 32 base gates that the edit removes (the reset gates that it replaces) as placement
changes. The configuration's ``[frozen]`` table excepted only the flag flop. The next commit lists the 32 gates
there with their reason, and ``signoff run signoff/gossamer_eco.toml --only frozen --out build/signoff/eco-frozen``
then passes on the same database ("placement: frozen.except allows 32 changes"; SIGNOFF PARTIAL, no record). The
names are the base synthesis's, so a new synthesis of the base needs a new list.

The reroute cost timing. The worst path leaves partition 2's return port through the repeater ``wire19506``,
which now drives 92.4 fF, and the ``OR4x1`` behind it takes 965 ps. With
the clock wires kept, the global route overflowed and laid 11% more wire than the repair stage's, and some nets
took long detours. Nothing repaired slew, capacitance or setup after the reroute, and a repair would add cells
against the limit of 300 added or moved (110 used).

Own checks
----------

``make check-own-eco`` on the ECO's final database:

.. code-block:: text

   four_state: PASS; chain_check: PASS gossamer (32 chains, longest 485); scan_shift: PASS gossamer_eco
   slvt_share: PASS gossamer, 21.38% SLVT; channel_check: PASS gossamer
   skew_report: copies +5.3, +1.0, -11.8, +9.2 ps at SS and +16.4, +12.5, +2.8, +20.8 ps at FF: PASS
   flat_timing: func slow setup: WNS -0.977 ns, TNS -65.824 ns; func slow hold: WNS -0.019 ns
   flat_timing: func fast setup: WNS -0.487 ns, TNS -4.620 ns; func fast hold: WNS -0.035 ns
   flat_timing: shift slow hold: WNS -0.004 ns; shift fast hold: WNS -0.026 ns

Flat timing reads setup 385 ps worse at SS than sign-off's timing view of the partition does, and misses setup at
FF too. Which paths make the difference was not traced in this run.

Next
----

- Run the recorded sign-off again with the 32 replaced gates in ``[frozen]`` except.
- Drop the signal wires but route them in detail on the base's own global routes instead of a new global route, so
  that each net keeps its old path and only the change's nets are new.
- Run the ECO stage through ``make gossamer-eco`` once the base chain has been rebuilt with this
  ``route_changed.tcl``, and then the views (``make views``).
