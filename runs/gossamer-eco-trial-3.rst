gossamer late change, equivalence of the netlist edit
=====================================================

The late change's netlist edit (``eco_late_change_edit.tcl``) was run on the clock-tree database of the sixth
layout pass (``base/4_cts.odb``), and the edited database was compared with the synthesis of the ECO revision's
RTL (``eco-synth/1_2_yosys.v``) by the sign-off command's equivalence check:

.. code-block:: text

   make -f flow/flow.mk gossamer-eco-trial-edit FLOW_CORES=2
   signoff run signoff/gossamer_eco.toml --only lock,design,equiv -j 2 -D results=<edited database> ...

Cause
-----

With the edit as it stood, five registers failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 50 s
           fail registers: 5 of 7609 registers' next states differ from the synthesised netlist:
           u_stream_scheduler.write_from[0], u_stream_scheduler.write_from[1], u_stream_scheduler.write_from[2],
           u_stream_scheduler.write_from[3], u_stream_scheduler.write_from[4]

The base RTL finds the write pointer's first ready context (``write_first_ready``) in the plain order of the
write pointer, and synthesis took that order from the kept ``write_ahead`` nets that also feed the write picks.
In the ECO revision only the write picks read the ranked order, and the pointer keeps the base rule. The edit
moved every load of each order net onto the ranked net, so the pointer read the ranked order as well.

On the clock-tree database, 30 loads of the order nets feed nothing but ``write_from`` registers (``AO222``,
``OAI22``, ``OA21`` and like gates), and each of the other 82 loads reaches 820 to 1,102 registers. Fifteen of the
pointer's loads hang on eleven mirror nets, which are inverters of ranked order nets. Each of those inverters also
drives write picks, so it serves both sides.

Fix
---

The edit now leaves on the plain order (``write_order[k]``) every load whose fan-out cone ends only at
``write_from`` registers, and moves the rest to the ranked net. A buffer or inverter that moves with the write
picks but also reaches pointer loads is copied on the plain order, and the copy takes those loads. Each of the
eleven mirror inverters was copied (``eco_write_order_copy_1`` to ``_11``, ``INVx1_ASAP7_75t_L``).

.. code-block:: text

   eco_late_change: write_ahead[1] has 3 write pick loads, 1 write pointer loads stay on write_order[1]
   eco_late_change: _38364_ (INVx1_ASAP7_75t_L) copied on u_stream_scheduler.write_order\[1\] for 1 write pointer loads of u_stream_scheduler.write_ahead\[6\]
   eco_late_change: 74 cells added, 0 spares used, 11 repeaters copied for the write pointer
   eco_trial: cells added and moved 74 against 300

After the fix:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 24 s
           note: compared only with scan_en = 0, test_mode = 0

Results
-------

Setup slack is at SS on placement parasitics (``make -f flow/flow.mk gossamer-eco-trial-after-slow``). The
previous edit's figures are those of the same database in :doc:`gossamer-route-6`. The ranked nets lost their
pointer loads, so the write picks gained a little.

.. list-table::
   :header-rows: 1

   * - figure
     - previous edit
     - this edit
   * - equivalence, registers
     - 5 of 7,609 differ
     - 7,609 of 7,609 proved
   * - cells added and moved
     - 63
     - 74
   * - every order group (ps)
     - +13.7
     - +20.3
   * - pop (ps)
     - +11.7
     - +11.7
   * - flag flop ``D`` (ps)
     - +71.2
     - +71.2
   * - top WNS (ps)
     - -20.04
     - -20.04
   * - top TNS (ps)
     - -498.90
     - -498.26

The edit was also run, without routing, on the unrepaired routed database of the sixth pass
(``unrepaired/6_final.odb``). It copied the same eleven inverters, and equivalence passed there too (7,609 of 7,609
registers). Hold at FF, the routed ECO with its wiring and the full ECO sign-off were not run. The bench was not
rerun, because no RTL or test changed.
