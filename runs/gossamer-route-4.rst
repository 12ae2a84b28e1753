gossamer fourth layout pass: request copies beside the pick
===========================================================

The third pass (run ``gossamer-route-3``) missed setup on its global routes by 221.6 ps at SS, on the write pick
into the four request copies. Its copies stood toward their partitions' port groups, so that each pick output
was a net of four far pins across the band. The fourth pass keeps the RTL, synthesis and floorplan of the third
and changes the placement and the repair on the global routes:

- ``flow/scripts/request_copies.tcl`` (``POST_GLOBAL_PLACE_TCL``) moves each copy register to within a reach of
  the cell that drives its ``D`` input, toward the place that global placement gave it, before the placement
  repair and detailed placement. A copy's output has the top's share of the period for its wire to the port
  group, so the long wire belongs there.
- ``flow/scripts/grt_repair.tcl`` adds a setup repair on the global routes, after the slew repair, inside the
  same incremental global route, on the worst 5% of the violating endpoints.
- ``flow/scripts/supply_pins.tcl`` (``POST_PDN_TCL``) removes the supply pin shapes that pdngen made where the
  M1 and M2 rails and the M8 pairs reach the die's west and east edges. The supply pins are on M9 alone, and
  ``make gossamer-check`` passes 8 of 8 items on the pass's placement (7 of 8 on the third pass).

.. image:: images/gossamer-cts-5.png
   :width: 600

The last trial's clock-tree database (reach 20 um, a copy's own gate moved with it), with the request copies in
dark blue. At this scale their spread along the band's south edge looks much as on the third pass.

All runs used ``make -f flow/flow.mk gossamer-route FLOW_CORES=8`` on branch commits named below, with the
partition, synthesis and floorplan stages skipped on unchanged inputs.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - third pass
     - reach 10 um (b6b1387)
     - reach 20 um (123774e)
     - reach 20 um, a copy's own gate moved with it (3f3aeca)
   * - copies moved, mean distance to the ``D`` driver
     - none, 38.5 um
     - 574 of 776, 8.2 um
     - 485 of 776, 15.0 um
     - 512 of 776, 15.5 um (74 with a gate of their own)
   * - setup after placement repair, SS
     - +62.9 ps
     - +67.9 ps
     - +64.1 ps
     - +68.8 ps
   * - clock tree, setup / hold (placement parasitics), hold buffers
     - +2.91 / +10.00 ps, 1,394
     - +4.79 / +10.00 ps, 1,253
     - +0.51 / +10.00 ps, 1,280
     - +1.07 / +10.03 ps, 1,260
   * - global route
     - 0 overflow after 11 iterations
     - 8 overflowed units after 30 iterations; the flow stopped on EST-0005
     - 0 overflow after 30 iterations, 1,041,099 um
     - 0 overflow after 30 iterations, 1,041,938 um
   * - setup on the global routes, SS, after the slew repair
     - -221.6 ps
     - not reached
     - -249.7 ps (1,853 endpoints), -154.0 ps after 50 setup iterations; stopped
     - -165.9 ps (1,782 endpoints); the setup repair on 5% of them reached -147.4 ps by its estimate, and
       -204.6 ps (hold -56.5 ps) once its changes were routed again

With a reach of 10 um the copies packed into the band's middle beside the descriptor store, and eight units
stayed overflowed, five in a column of tiles at x = 179 to 196 um around the store's south-west corner and two
at the crossing of the channels. With 20 um the last overflow was in one column at x = 180 um, y = 212 to 231 um,
where the 388 wires from the copies to the west partitions leave the band, and it cleared by the 30th iteration.

Cause of the remaining miss
---------------------------

The worst endpoints on the global routes of the 20 um trial were the copies' valids
(``u_request_path.g_partition[N].write_valid[0]``). A valid has a synchronous reset, which synthesis makes an
``AND2`` in front of a plain flop. That gate serves its copy alone and stayed where global placement had put it,
toward the partition, so the hook moved the flop to the gate rather than both to the pick. A timing session on a
quick global route (5 congestion iterations) of the 10 um database shows the path:

.. code-block:: text

    10   52.8   90.7   26.4 1339.8 ^ _38986_/Y (INVx6_ASAP7_75t_SL)
     2    2.4   50.0  229.7 1569.4 ^ _43753_/Y (AO22x1_ASAP7_75t_R)
     ...
     1   26.3   41.6   29.4 1737.1 v place10918/Y (BUFx6f_ASAP7_75t_L)
     1    0.9   18.5   90.9 1828.1 v _64672_/Y (AND2x2_ASAP7_75t_SL)
                18.5    0.1 1828.2 v u_request_path.g_partition[0].write_valid[0]$_SDFF_PN0_/D
                      674.9  674.9   clock network delay (propagated)       (launch, g_context[0] endpoint)
                      531.9 1642.9   clock network delay (propagated)       (capture, the copy)
                       44.9 1657.8   clock reconvergence pessimism
                            -186.7   slack (VIOLATED)

Three parts add up. The reset gate's input wire takes 90.9 ps; the hook now moves a copy's own gate with it,
measured from the driver of the gate's input with the fewest pins (the pick's side, not the reset tree). That
took setup on the global routes after the slew repair from -249.7 to -165.9 ps, 55.7 ps better than the third
pass, and the worst endpoints became a south partition's input pins (``u_bank_group_2/wes*``) and the contexts'
registers. A copy for a south partition now carries about 300 um of wire through the channels on its output.

The setup repair on the global routes did not pay. It sized 1,572 cells (1,534 of them Vt swaps) and added 24
buffers, and timed its changed nets on placement estimates; once they were routed again the worst setup read
-204.6 ps, 38.7 ps worse than before it, and hold -56.5 ps. The repair on the routed wires of the third pass made
the same kind of gain with its changes measured after routing. A select
net of ten loads (52.8 fF) in the write pick takes 229.7 ps to its farthest ``AO22``; the pick's data muxes spread
between the six contexts' registers. And the launching register sits behind a context's descriptor clock gate:
the tree's two halves part after the root's delay chain, and about 300 ps of unshared tree on each side cost
about 60 ps of OCV after the reconvergence credit. The register arrivals themselves are balanced: at SS the
copies' mean is 636.5 ps and the contexts' 643.6 ps, against 636.6 ps for all 7,259 clk registers (placement
parasitics, 10 um database).

Late change
-----------

The late change's edit was tried on the 10 um clock-tree database (run ``gossamer-eco-trial-2``). The edit as it
stood missed by 124.4 ps; with its gates placed beside the cells that they read and sized for their loads it adds
63 cells, moves none, and its paths keep +44.7 ps at SS on placement parasitics, with the top's worst setup the
same as before the edit (-11.5 ps).

Not done
--------

Detailed routing, the repair on the routed wires and sign-off have not run on this pass. The setup figures before
the slew repair (-357.8 ps on the 20 um trial, -423.8 ps on the last) are not comparable with the third pass's:
the flow leaves ``scan_en`` free and starts it at the clock edge, and in the quick global route of the 10 um
database the worst path before any repair ran from ``scan_en`` into a moved copy's ``SE`` pin (-409.6 ps). After the
slew repair the worst endpoints were copies' ``D`` pins. Sign-off times ``scan_en`` only in the shift mode, against
4 ns of its 10 ns period.

The third trial's clock-tree stage first ran with a step that fed each clock gate from further up the tree
(committed by mistake with 3f3aeca). The gates' registers stood -21.3 to +15.0 ps from the mean at SS, so the
step was not needed; it stopped on a register without an arrival after 28 minutes and was taken out (commit
0bba930) before the stage ran again.
