gossamer late change, hold clear decoded by group, on the eighth pass's clock tree
=================================================================================

The edit of commit 0665dd8 (``flow/scripts/eco_late_change_edit.tcl``: the hold clear decoded once for each
group of four banks, the priority inverter at x3; run ``gossamer-eco-5``, which found the single clear's routed
nets at about 70 fF) was tried on the clock-tree database of the chain's rebuild (run ``gossamer-rebuild-1``,
whose clock tree repeated run ``gossamer-route-8``'s: 80 leaf buffers, 1,348 hold buffers, worst slack
+1.57/+10.00 ps). The ECO RTL was synthesized into the variant ``eco-synth`` first, then
``make -f flow/flow.mk gossamer-eco-trial ECO_TRIAL_VARIANT=eco-trial-group FLOW_CORES=1 -j2`` and
``make -f flow/flow.mk gossamer-eco-trial-clear ECO_TRIAL_VARIANT=eco-trial-group FLOW_CORES=1`` (the second a
new report, ``flow/scripts/eco_trial_clear.tcl``), beside the rebuild's global route.

.. image:: images/gossamer-eco-trial-5.png
   :width: 600

The edited clock-tree database (``eco-trial-group/4_cts_eco.odb``), the 116 added cells in magenta, drawn 2 um
wide: the names from the edit's ``eco_late_change: added`` lines, passed to ``flow/scripts/layout_boxes.tcl`` as
``LAYOUT_MARK_INSTS`` and drawn by ``flow/scripts/layout_image.py``, by hand.

.. code-block:: text

   eco_trial: cells added 116, moved 0, removed 32, spares used 0
   eco_trial: cells added and moved 116 against 300
   worst slack max -44.00 (before), -45.12 (after); tns max -10095.19 ps (after)
   worst slack min -31.85 (before and after, FF)
   eco_trial: after slow every cell of the change: -38.6 ps, g_context[3].u_stream_context.endpoint[0]$_DFF_P_/QN
              to u_stream_scheduler.bank_open[15]$_SDFF_PN1_/D
   eco_trial: after slow pop: -6.9 ps;  after fast every cell of the change: 21.2 ps

Placement parasitics, SS, against the single clear of run ``gossamer-eco-trial-4`` on the pass's own clock tree:

.. list-table::
   :header-rows: 1

   * - 
     - single clear (trial 4)
     - clear by group (this run)
   * - cells added / moved
     - 110 / 0
     - 116 / 0
   * - top WNS / TNS
     - -45.1 ps / 10.21 ns
     - -45.1 ps / 10.10 ns
   * - every cell of the change
     - -39.0 ps, into bank_open[15]
     - -38.6 ps, into bank_open[15]
   * - pop path
     - -6.9 ps
     - -6.9 ps

``eco_trial_clear.tcl`` on the same database: the clear's inputs ``hold_pop`` (9 pins, 17.4 fF of wire, driven by
the ``BUFx4f``) and ``ingress_priority`` (9 pins, 12.8 fF); each group's ``hold_clear_n_*`` net 2.9 to 6.1 fF of
wire and each ``hold_clear_*`` net 3.0 to 4.8 fF, four loads each. The worst path through each of the eight clear
gates has +4.0 to +28.0 ps; the misses of the change (-38.6 ps at ``eco_bank_opened_15``, -31.1 ps at
``eco_hold_cleared_4``) run through the banks' free and select inputs, not through the clear. The single clear's
nets were not measured on placement parasitics, so the table says nothing of the routed gain: the 70 fF of the
single clear were routed wire (run ``gossamer-eco-5``), which placement parasitics do not show.

Not run: the grouped edit on the final database, its routing and its sign-off.
