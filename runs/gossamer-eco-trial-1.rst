gossamer late change, trial on the clock-tree database
======================================================

The late change must be made on the routed top with at most 300 cells added or moved, and the base is frozen once
it is routed. The change was therefore tried on the top's clock-tree database, before the final route, to find
any path on which the base must keep margin for it. The trial sources the ECO's own netlist edit
(``eco_late_change_edit.tcl``) on ``4_cts.odb``, which legalizes the added cells with every other cell locked, and
times the write-pick paths that the edit lengthens before and after it. Both sides use placement parasitics
(``estimate_parasitics -placement``) and the same ``4_cts.sdc``, with setup at SS and hold at FF, one corner a
session.

.. image:: images/gossamer-cts-4.png
   :width: 600

The third pass's clock-tree database on which the edit was tried; the 53 added cells are not marked in it.

.. code-block:: text

   make eco-rtl
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/gossamer/config.mk FLOW_VARIANT=eco-synth \
     WORK_HOME=build/flow/gossamer VERILOG_FILES='build/eco/rtl/...' ... do-yosys-canonicalize do-yosys
   make -j4 -f flow/flow.mk gossamer-eco-trial FLOW_CORES=1

The second command is the first of ``gossamer-eco-steps``, as ``make -n`` expands it, with the partition
views of the routed ``bank_group`` in ``build/flow/bank_group/results/asap7/bank_group/base``.
``gossamer-eco-trial`` runs ``flow/scripts/eco_trial_cts.tcl`` in the variant ``eco-trial`` on
``base/4_cts.odb``, ``base/4_cts.sdc`` and ``base/1_2_yosys.v`` (the edit reads the base synthesis to find the
order nets). The edit session counts the cells added, moved and removed against the locations it read before the
edit, and writes the edited database and the pins of each lengthened group. The four timing sessions then report
each group's worst path.

The groups are the loads of each ranked order net (``write_ahead[k]``, 15 nets). After the edit they are driven
by an ``AO21`` whose ``A1`` input is the old order net and whose ``A2`` and ``B`` inputs come from the ingress
head decode, so the report splits the order path from the new ingress path. The pop
(``u_stream_scheduler.loop_next[116]``) gains two loads, and its group is its base loads. The flag flop's ``D``
is new.

Databases
---------

The ECO sources (``eco/late_change.patch`` applied in ``build/eco``) synthesized in 2 min 13 s. The netlist holds
``u_fabric_port.ingress_priority$_SDFF_PN0_``, the name that the edit gives the flag flop.

The trial ran on the clock-tree database of the top's third layout pass, from the corrected RTL (a request copy
per partition, the new scheduler pointer rule, the new clock tree and grid). Its ``4_cts.odb``, ``4_cts.sdc`` and
``1_2_yosys.v`` were copied into ``base`` when the main build's clock tree stage had written them. The script was
developed on an earlier clock-tree database of nearly the same RTL, which lacks the last change of the read
pointer rule (variant ``top-3a/eco-trial``). Its figures are given at the end for comparison only.

Cells, clock leaf and scan chain
--------------------------------

The edit ranked the same 15 order pairs as on the earlier database, each by one ``AO21`` with its mirror
following through its inverter, and added 53 cells: 52 gates and the flag flop. No cell moved and none was
removed, since the edit legalizes its own cells with every other cell locked. The sum of 53 is well inside the
300 cells that the specification allows.

.. code-block:: text

   eco_late_change: no spare scan flop within reach of the head registers, u_fabric_port.ingress_priority$_SDFF_PN0_ added
   eco_late_change: u_fabric_port.ingress_priority$_SDFF_PN0_ clocked by clkbuf_leaf_1_clk_regs, 3.953 um away
   eco_late_change: chain 2, u_fabric_port.slot_routed\[0\]$_DFF_P_ -> u_fabric_port.ingress_priority$_SDFF_PN0_ -> u_fabric_port.ingress_head_context\[1\]$_DFF_P_
   eco_trial: cells added 53, moved 0, removed 0, spares used 0
   eco_trial: 108 free spares, nearest of a master in use spare_nor2x1_12 to eco_context_fabric_2 at 15.9 um (reach 25.0 um)
   eco_trial: u_fabric_port.ingress_priority$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) clock net clknet_leaf_1_clk_regs, driven by clkbuf_leaf_1_clk_regs (BUFx12f_ASAP7_75t_L), 11 sinks

The flag flop joins the existing register leaf ``clkbuf_leaf_1_clk_regs`` (11 sinks with it) and clk chain 2,
between two ingress head registers. The chain grows from 483 to 484 flops. None of the 108 spares was used. The
edit measures its 25 um reach from the point at which it asks for each gate, and no spare of a matching master
stood within it. The 15.9 um in the report is measured from where the added cell was finally placed.

Write-pick slack
----------------

The figures are the worst slack in ps of any path through the group, at SS for setup and FF for hold. "After,
order" is the old order path through the ``AO21`` input ``A1``, and "after, ingress" the new path through ``A2``
and ``B`` from the ingress head registers and the context endpoint registers. Logs are in
``build/flow/gossamer/logs/asap7/gossamer/eco-trial/`` (``eco_trial_before_slow.log``, ``eco_trial_after_slow.log``,
``eco_trial_before_fast.log``, ``eco_trial_after_fast.log``).

.. list-table::
   :header-rows: 1

   * - group
     - setup before
     - setup after
     - after, order
     - after, ingress
     - hold before
     - hold after
   * - ``write_ahead[1]``
     - 206.4
     - -45.7
     - 126.1
     - -45.7
     - 146.5
     - 172.2
   * - ``write_ahead[2]``
     - 166.6
     - -79.6
     - 98.4
     - -79.6
     - 107.3
     - 131.8
   * - ``write_ahead[3]``
     - 106.8
     - -86.6
     - 17.8
     - -86.6
     - 126.1
     - 156.9
   * - ``write_ahead[4]``
     - 133.6
     - -80.2
     - 70.1
     - -80.2
     - 126.4
     - 149.3
   * - ``write_ahead[5]``
     - 223.8
     - -32.6
     - 149.7
     - -32.6
     - 144.2
     - 166.5
   * - ``write_ahead[8]``
     - 166.0
     - -62.4
     - 98.5
     - -62.4
     - 120.6
     - 145.8
   * - ``write_ahead[9]``
     - 119.1
     - -46.3
     - 53.7
     - -46.3
     - 146.1
     - 171.6
   * - ``write_ahead[10]``
     - 162.6
     - -44.5
     - 97.2
     - -44.5
     - 137.5
     - 162.8
   * - ``write_ahead[11]``
     - 165.4
     - -99.7
     - 86.6
     - -99.7
     - 142.7
     - 171.2
   * - ``write_ahead[15]``
     - 131.0
     - -35.4
     - 64.9
     - -35.4
     - 126.5
     - 152.2
   * - ``write_ahead[16]``
     - 145.9
     - -68.6
     - 76.1
     - -68.6
     - 119.2
     - 146.2
   * - ``write_ahead[17]``
     - 198.1
     - -60.2
     - 131.4
     - -60.2
     - 126.6
     - 151.6
   * - ``write_ahead[22]``
     - 146.8
     - -65.2
     - 78.9
     - -65.2
     - 163.6
     - 180.7
   * - ``write_ahead[23]``
     - 208.7
     - -43.7
     - 144.6
     - -43.7
     - 155.9
     - 181.3
   * - ``write_ahead[29]``
     - 203.5
     - -49.2
     - 137.5
     - -49.2
     - 160.2
     - 183.5
   * - pop, base loads
     - 46.9
     - -18.7
     -
     -
     - 93.7
     - 94.4
   * - flag flop D
     -
     - -84.7
     -
     -
     -
     - 149.1
   * - ingress head to the order nets
     -
     - -99.6
     -
     -
     -
     - 211.6
   * - whole design
     - -17.4
     - -99.7
     -
     -
     - -37.4
     - -37.4

Setup TNS of the whole design went from -0.68 ns to -62.17 ns. The hold columns rose after the edit, and the
design's worst hold (-37.4 ps, TNS -2.64 ns at FF in a session of that corner alone) is the same before and after,
so it is not the change's.

The worst path after the edit runs from the ingress head register ``u_fabric_port.ingress_head_context[2]``
through the decode into ``write_ahead[11]`` and the write pick to ``u_stream_scheduler.bank_count[18]``:

.. code-block:: text

     37.2    7.8  675.5 ^ u_fabric_port.ingress_head_context[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     78.8  101.9  777.4 v u_fabric_port.ingress_head_context[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     36.8   31.3  808.7 ^ eco_head_context_2/Y (INVx2_ASAP7_75t_R)
    100.1   97.2  905.9 ^ eco_head_match_5/Y (AND4x2_ASAP7_75t_R)
     50.7   76.1  982.0 ^ eco_ingress_first_5/Y (AND2x2_ASAP7_75t_R)
     86.3   67.7 1049.7 ^ eco_write_ahead_11/Y (AO21x1_ASAP7_75t_R)
     ...
     16.0   29.3 1753.8 ^ _64373_/Y (AND2x2_ASAP7_75t_R)
     17.9    0.4 1645.9 ^ u_stream_scheduler.bank_count[18]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                -30.0 1615.9   clock uncertainty
                 62.2 1678.1   clock reconvergence pessimism
                -24.0 1654.1   library setup time
                     -99.7   slack (VIOLATED)

Three things add up. The head registers hang on ``clkbuf_leaf_105_clk_regs``, whose 83 ps leaf stage clocks them at
675.5 ps, 78 ps after the capture register once the reconvergence credit is taken. The four gates of the decode
take 272 ps, 97 ps of them in the ``AND4x2`` of the match, which drives 10.9 fF. From the order net the base's own
pick takes 704 ps to the endpoint. The flag flop's ``D`` misses by 84.7 ps on the same decode, then the pick and
the pop (``u_stream_scheduler.u_ready_select``, 1542.3 ps) and the three gates of the flag (236 ps). The pop's base
loads keep +46.9 ps before the edit and fall to -18.7 ps after it, on paths that start at the same head register.

Margin for the base
-------------------

The change as scripted lacks setup margin on this database, by up to 99.7 ps at SS. Every miss is on a path that
the change creates: from the ingress head registers (``u_fabric_port.slot_valid[0]``, ``slot_routed[0]`` and
``ingress_head_context[0..2]``) and the contexts' endpoint registers (``g_context[*].u_stream_context.endpoint[*]``)
through the decode into the 15 ranked ``write_ahead`` nets, and on through the write pick. Every base path that the
change lengthens stays positive. The order paths lose 64 to 89 ps to the ``AO21`` stage (and, in three groups,
to the flag flop as a new endpoint) and keep +17.8 ps at worst, from ``u_stream_scheduler.write_from[3]``
through ``write_ahead[3]`` into the flag flop. Hold is not short anywhere in the groups.

The paths that need margin are the write pick from each ranked order net to its endpoints, mainly
``u_stream_scheduler.bank_count[*]``, ``u_request_path.g_partition[*].write_data[*]`` and
``g_context[*].u_stream_context.bank_select[*]``. The deficit of each group is the negative of its "after,
ingress" figure: 99.7 ps on ``write_ahead[11]``, 86.6 on ``[3]``, 80.2 on ``[4]``, 79.6 on ``[2]``, 68.6 on
``[16]``, 65.2 on ``[22]``, 62.4 on ``[8]``, 60.2 on ``[17]``, 49.2 on ``[29]``, 46.3 on ``[9]``, 45.7 on ``[1]``,
44.5 on ``[10]``, 43.7 on ``[23]``, 35.4 on ``[15]`` and 32.6 on ``[5]``, and 84.7 ps into the flag flop. Put as a
rule for the base, the setup slack at SS through each group's loads, which is 106.8 to 223.8 ps now, must exceed
the change's cost on that group (its "before" less its "after, ingress", 165 to 265 ps).

One part of the cost lies in the base's clock tree, which is frozen with it. The head registers are clocked 78 ps
after the capture registers (net of the reconvergence credit) by ``clkbuf_leaf_105_clk_regs``. Even with that
skew removed, about 22 ps would still be missing on ``write_ahead[11]``, so the write pick needs margin as well,
unless the script's decode becomes faster. The decode is placed and sized by the ECO script (the ``AND4x2`` and
``AO21x1`` stages), and no change to it has been tried.

Earlier database
----------------

The earlier database (variant ``top-3a/eco-trial``) gave the same 53 cells added and none moved, the flag on
``clkbuf_leaf_5_clk_regs`` in chain 2, and a worst setup after the edit of -48.7 ps on ``write_ahead[16]``
(+146.1 ps before), -17.6 ps into the flag flop, setup TNS from -0.21 ns to -6.34 ns, and no hold change. Its
count and slack are not judged, since it lacks the last read pointer change.

Not checked
-----------

- Routed timing. Both sides use placement parasitics on the clock-tree database, and the change's wires on the
  final route will differ. The base's own figures here come from before its routing and repair.
- Setup at FF or TT, hold at SS, and the shift mode's constraints (the scan path through the flag flop).
- The edit's equivalence with the ECO synthesis on this database. The synthesis was made for it, but the
  equivalence check was not run.
- The routed ECO (``make gossamer-eco``): its detailed routing, antennas and sign-off.
- Spare use. None of the 108 spares stood within the edit's reach of its anchors, so every cell was added.
