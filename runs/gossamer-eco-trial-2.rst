gossamer late change, second trial on the clock-tree database
=============================================================

The late change must be made on the routed top, and it adds gates to the write pick and the pop, which close the
scheduler loop. This trial sources the ECO's netlist edit (``eco_late_change_edit.tcl``) on the clock-tree
database of the top's fourth layout pass and times the change's paths before and after it, as in
:doc:`gossamer-eco-trial-1`. Both sides use placement parasitics (``estimate_parasitics -placement``) and the same
``4_cts.sdc``, with setup at SS and hold at FF, one corner a session.

The database is ``base/4_cts.odb`` of the fourth pass. It was written by the flow at ``b6b1387``, from which this
branch starts. Branch ``p4`` has four later commits, up to ``367ef91`` (request copies within 20 um of their pick
outputs, a bounded share of endpoints in the setup repair on the global routes), and their clock tree was not
tried here.

.. code-block:: text

   make -j4 -f flow/flow.mk gossamer-eco-trial FLOW_CORES=1

Logs are in ``build/flow/gossamer/logs/asap7/gossamer/eco-trial/``. The unchanged edit's logs on the same
database are in ``build/flow/gossamer/logs/asap7/gossamer/eco-trial-4/``.

Cause
-----

With the edit as it stood, the change's paths missed setup at SS by up to 124.4 ps, and every ranked
``write_ahead`` group missed on its ingress path by 57.6 to 124.4 ps. The worst ran from
``u_fabric_port.slot_valid[0]`` through the head decode, the write pick and the pop into the flag flop's ``D``:

.. code-block:: text

     6    7.4   83.0   99.6  748.7 v u_fabric_port.slot_valid[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     6    4.6   55.8   47.0  795.7 ^ eco_head_ready/Y (NOR3x2_ASAP7_75t_R)
     2   10.8   99.3  100.8  896.5 ^ eco_head_match_5/Y (AND4x2_ASAP7_75t_R)
     5    5.5   51.2   76.1  972.6 ^ eco_ingress_first_5/Y (AND2x2_ASAP7_75t_R)
     4    5.1   83.0   66.4 1039.0 ^ eco_write_ahead_11/Y (AO21x1_ASAP7_75t_R)
     ...
     3   16.3   91.5   35.9 1574.3 ^ u_stream_scheduler.u_ready_select/_1128_/Y (NOR2x2_ASAP7_75t_SL)
     1    3.6   61.8   74.8 1649.1 v eco_pop_n/Y (INVx1_ASAP7_75t_R)
     1    7.1   85.2   93.0 1742.1 v eco_level_next/Y (AO22x1_ASAP7_75t_R)
     1    3.4   29.1   67.3 1809.4 v eco_priority_next/Y (AND2x2_ASAP7_75t_R)
                            -124.4   slack (VIOLATED)

The edit's gates were fixed x1 and x2 RVT masters, each moved to the centre of the cells that it connects. The
decode sits at the head registers (x = 54 um) and the order nets at x = 127 um, so the ``AND4x2`` of each match
drove a 50 um wire. The pop's driver stands at x = 140 um and the flag flop at x = 54 um, and the flag's three
gates were spread between them at x = 92, 74 and 41 um, each driving a long wire with an x1 or x2 cell.

Fix
---

The edit now chooses the masters and places of its own gates. Every base cell keeps its master and place.

.. list-table::
   :header-rows: 1

   * - gates
     - master
     - place
   * - ``eco_head_ready``
     - ``NOR3x1_ASAP7_75t_SL``
     - beside the head registers
   * - ``eco_head_context_*``, ``eco_head_context_n_*``
     - ``INVx1_ASAP7_75t_SL``, an inverter pair on each context register
     - beside the head registers
   * - ``eco_head_match_*``, ``eco_head_match_buffer_*``
     - ``AND4x2_ASAP7_75t_SL``, then ``BUFx6f_ASAP7_75t_SL`` across the band
     - beside the head registers
   * - ``eco_context_fabric_*``
     - ``NOR2x1_ASAP7_75t_SL``
     - beside the endpoint copies that it reads
   * - ``eco_ingress_first_n_*``, ``eco_ingress_first_*``
     - ``NAND2x2_ASAP7_75t_SL``, ``AND2x4_ASAP7_75t_SL``
     - centre of the connected cells
   * - ``eco_write_ahead_*``
     - ``AO21x2_ASAP7_75t_SL``
     - centre of the connected cells
   * - ``eco_pop_n``, ``eco_pop_copy``, ``eco_level_next``, ``eco_priority_next``
     - ``INVx1_ASAP7_75t_SL`` pair, ``AO22x2_ASAP7_75t_SL``, ``AND2x4_ASAP7_75t_SL``
     - beside the pop's driver
   * - level gates, flag flop
     - unchanged (RVT, ``SDFHx1_ASAP7_75t_L``)
     - unchanged

A gate that is kept beside a base cell takes a spare only within 2 um of that place. The long wire of the flag
now runs from ``eco_priority_next`` to the flop, driven by an ``AND2x4``.

The base's own worst paths start at the context endpoint registers (-11.5 ps before the change, from
``g_context[2].u_stream_context.endpoint[0]``). The change reads those registers, and with a ``NOR2`` on each
register's output the base's worst fell to -21.3 ps. The edit therefore reads each endpoint bit from the base
buffer that repeats it with the most setup slack, found on the base's timing before the edit, and from the
register only where no buffer does. A buffer that serves the scan chain alone is never taken. Each head context
register and the pop carry one ``INVx1`` of the change. The logic is unchanged: the added cells are buffers and
inverter pairs, and the endpoint copies are base buffers' outputs.

Each step was timed on its own commit with the same database and parasitics, in a separate session of the edit
and the SS timing.

.. list-table::
   :header-rows: 1

   * - edit
     - cells added
     - change's worst (ps)
     - whole design WNS (ps)
     - whole design TNS (ns)
   * - before the change
     - 0
     -
     - -11.5
     - -0.084
   * - as it stood (``eco-trial-4``)
     - 53
     - -124.4
     - -124.4
     - -44.78
   * - placed beside the sources, SLVT and stronger masters, match buffers (``957bda7``)
     - 59
     - +45.5
     - -24.3
     - -1.05
   * - one inverter on each head context register and on the pop (``48fb141``)
     - 63
     - +44.7
     - -21.3
     - -0.78
   * - endpoint bits from the base's buffers (``85274e5``)
     - 63
     - +44.7
     - -11.5
     - -0.093

Cells, clock leaf and scan chain
--------------------------------

.. code-block:: text

   eco_late_change: u_fabric_port.ingress_priority$_SDFF_PN0_ clocked by clkbuf_leaf_106_clk_regs, 3.694 um away
   eco_late_change: chain 2, u_fabric_port.slot_routed\[1\]$_DFF_P_ -> u_fabric_port.ingress_priority$_SDFF_PN0_ -> u_fabric_port.ingress_head_context\[2\]$_DFF_P_
   eco_trial: cells added 63, moved 0, removed 0, spares used 0
   eco_trial: cells added and moved 63 against 300

The edit adds 63 cells: the 53 of the unchanged edit, six match buffers, three context inverters and one pop
inverter. No base cell moved, and the legalizer moved the added cells by 41.5 um in all. The flag flop joins the
existing leaf ``clkbuf_leaf_106_clk_regs`` (8 sinks with it) and clk chain 2. The SLVT share of the edited
database is 3.30% (1,633 of 49,422 cells), against 3.19% before the edit
(``scripts/slvt_share.sh gossamer --odb``), far inside the 35% limit.

Write-pick slack
----------------

Worst slack in ps through each group's loads, setup at SS and hold at FF. "Previous edit" is the unchanged
script's figure from ``eco-trial-4``. "Order" and "ingress" split the new edit's setup figure at the ``AO21``
inputs, as in :doc:`gossamer-eco-trial-1`.

.. list-table::
   :header-rows: 1

   * - group
     - setup before
     - previous edit
     - setup after
     - after, order
     - after, ingress
     - hold before
     - hold after
   * - ``write_ahead[1]``
     - 181.2
     - -76.9
     - 83.9
     - 158.9
     - 83.9
     - 132.8
     - 145.3
   * - ``write_ahead[2]``
     - 141.5
     - -77.5
     - 54.6
     - 122.7
     - 54.6
     - 142.2
     - 152.5
   * - ``write_ahead[3]``
     - 111.3
     - -114.0
     - 71.2
     - 90.3
     - 71.2
     - 129.6
     - 138.6
   * - ``write_ahead[4]``
     - 109.2
     - -102.4
     - 51.2
     - 85.8
     - 51.2
     - 117.4
     - 127.1
   * - ``write_ahead[5]``
     - 215.7
     - -60.0
     - 90.2
     - 192.0
     - 90.2
     - 143.5
     - 153.5
   * - ``write_ahead[8]``
     - 160.4
     - -70.3
     - 78.0
     - 141.9
     - 78.0
     - 117.9
     - 128.3
   * - ``write_ahead[9]``
     - 125.7
     - -74.5
     - 80.6
     - 100.3
     - 80.6
     - 125.7
     - 136.3
   * - ``write_ahead[10]``
     - 136.9
     - -57.6
     - 78.0
     - 112.7
     - 78.0
     - 116.9
     - 127.0
   * - ``write_ahead[11]``
     - 165.9
     - -124.4
     - 44.7
     - 147.0
     - 44.7
     - 121.4
     - 131.8
   * - ``write_ahead[15]``
     - 122.2
     - -69.2
     - 64.0
     - 102.8
     - 64.0
     - 164.9
     - 175.7
   * - ``write_ahead[16]``
     - 135.6
     - -71.6
     - 78.2
     - 112.8
     - 78.2
     - 157.4
     - 138.1
   * - ``write_ahead[17]``
     - 183.9
     - -98.0
     - 55.3
     - 167.7
     - 55.3
     - 155.4
     - 167.2
   * - ``write_ahead[22]``
     - 127.3
     - -77.0
     - 70.4
     - 105.3
     - 70.4
     - 117.9
     - 126.9
   * - ``write_ahead[23]``
     - 206.3
     - -67.0
     - 81.8
     - 183.1
     - 81.8
     - 134.6
     - 144.2
   * - ``write_ahead[29]``
     - 206.8
     - -73.8
     - 90.0
     - 190.3
     - 90.0
     - 141.1
     - 141.1
   * - pop, base loads
     - 20.9
     - -56.4
     - 17.8
     -
     -
     - 115.6
     - 116.3
   * - flag flop D
     -
     - -124.4
     - 67.0
     -
     -
     -
     - 114.9
   * - every cell of the change
     -
     - -124.4
     - 44.7
     -
     -
     -
     - 9.8
   * - whole design
     - -11.51
     - -124.41
     - -11.51
     -
     -
     - -28.51
     - -28.51

Setup TNS of the whole design is -92.55 ps after the edit, against -83.92 ps before it. The worst hold and hold TNS
at FF (-28.51 ps, -5.09 ns) are the same before and after. The change's worst hold, +9.8 ps, is the scan path from
the flag flop's ``QN`` to ``SI`` of ``u_fabric_port.ingress_head_context[2]``, timed with the functional
constraints.

The change's worst setup path now runs through the decode of context 1 into ``write_ahead[11]``:

.. code-block:: text

                25.1    0.4  649.1 ^ u_fabric_port.slot_valid[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     6    6.1   84.7   96.5  745.6 ^ u_fabric_port.slot_valid[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     6    4.7   63.0   44.7  790.4 v eco_head_ready/Y (NOR3x1_ASAP7_75t_SL)
     1    1.6   14.0   25.2  815.5 v eco_head_match_1/Y (AND4x2_ASAP7_75t_SL)
     2   16.0   22.5   22.5  838.1 v eco_head_match_buffer_1/Y (BUFx6f_ASAP7_75t_SL)
     4    3.9   44.8   50.6  888.7 ^ eco_ingress_first_n_1/Y (NAND2x2_ASAP7_75t_SL)
     4    4.1   27.8   33.8  922.5 ^ eco_write_ahead_11/Y (AO21x2_ASAP7_75t_SL)
     5   10.2   92.4   51.6  974.1 v _39137_/Y (INVx1_ASAP7_75t_L)
     ...
     3    4.3   16.9   44.7 1604.8 ^ place11006/Y (BUFx6f_ASAP7_75t_L)
                17.0    0.8 1605.6 ^ u_request_path.g_partition[3].write_data[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                      -30.0 1611.4   clock uncertainty
                       62.4 1673.8   clock reconvergence pessimism
                      -23.4 1650.3   library setup time
                              44.7   slack (MET)

The change's own gates take 177 ps from the head register's ``QN`` to the ranked net, against 290 ps before. The
rest is the base: 683 ps of write pick from ``write_ahead[11]`` to the partition's write data, and the head
registers' clock, which arrives 56 ps after the capture register's once the reconvergence credit is taken. Every
path of the change keeps the 30 ps that is set aside for routing, with 14.7 ps to spare.

The change still costs the base a little through the nets that it reads. The pop's base loads lose 3.1 ps (20.9 to
17.8 ps). Paths from ``g_context[5].u_stream_context.endpoint[1]`` and ``g_context[1].u_stream_context.endpoint[1]``,
each of which has one buffer that the change must read, lose 1.6 to 2.4 ps, and they make the 8.6 ps of added TNS
(``write_data[82]`` of partition 3 goes from +0.8 to -1.6 ps). The base's own worst path is untouched.

What failed
-----------

- ``repair_timing -setup -setup_margin 30`` on the change's gates, with every base cell and net set dont_touch,
  ran 12 to 14 minutes over about 1,500 endpoints under the margin and made 44 or 45 changes, all VT swaps but one
  size-up, and inserted no buffer. On the old places it left the flag's ``D`` at +9.2 ps and the whole design at
  -35.3 ps, and on the new places at -16.2 ps and -42.0 ps, because the endpoint registers' added loads were not
  the repair's to fix. With the flag flop moved east, it stopped on ODB-0373 (a pin swap onto a held net). The
  edit chooses its masters itself instead.
- The flag flop placed beside the pop's driver, with its select gates: the flag's ``QN`` then crosses the band to
  the head decode, and the change's worst was -65.2 ps from the flag. The flop stays beside the head registers.
- The gates placed beside their sources with their old masters: -150.3 ps, since x1 and x2 RVT gates then drove
  the long wires.

These were timed in separate sessions of the edit and the SS timing, whose logs are under
``build/flow/gossamer/logs/asap7/gossamer/eco-scratch*/``.

Not checked
-----------

- Routed timing, and the routed ECO (``make gossamer-eco``). It sources the same edit after
  ``global_route -start_incremental``, so the slack query that picks the endpoint buffers runs there on placement
  estimates of the routed database. It was not run, because no routed base database was at hand.
- The edit's equivalence with the ECO synthesis. The added cells are buffers, inverter pairs and base buffers'
  outputs, but the check was not run.
- Setup at FF and TT, hold at SS, and the shift mode's constraints.
