gossamer first clock tree
=========================

The top's clock tree was built on the timing-only placement of the restructured loop, with the store and the
queues taken off the tree first and hung on the nearest register leaves after it
(``gossamer_clock.tcl``):

.. code-block:: text

   pre_cts: 5 memory clock pins taken off the tree
   gossamer_clock: u_desc_store.u_sram.u_macro/clk on clkbuf_leaf_12_clk
   gossamer_clock: u_fabric_port.u_egress_queue.u_macro/wclk on clkbuf_leaf_0_clk

Setup repair then stopped at -391 ps on the scan enable of the ring registers:

.. code-block:: text

   final |  1 |  223 |  25 |  30 |  0 | +0.0% | -390.956 | -48357.1 | -305189.8 | 3636 | u_ring_node.commit_route_color\[4\]$_SDFF_PN0_/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.

The flow leaves ``scan_en`` free, with an input delay on ``clk``, so its path to the ``ring_clk`` registers was
bounded as a crossing of 1,111 ps through the whole scan-enable tree. The tester changes ``scan_en`` only with the
clocks stopped, and sign-off holds it by case analysis, so the flow SDC now cuts it from ``ring_clk``.

Hold repair then found 7,496 endpoints, the worst at -141 ps on scan inputs of the contexts and on the fabric
input registers, and was stopped after 4,360 buffers with -114 ps left. A separate run of the tree alone gave the
clock arrivals behind it:

.. code-block:: text

   TOPLAT clk slow n=6700 min=518.5 p10=532.5 median=589.9 p90=634.9 max=656.9
   TOPLAT clk fast n=6700 min=342.7 p10=358.1 median=388.3 p90=420.0 max=428.2
   PARTCLK u_bank_group_0 389.843323

The tree builder delays the top's registers to meet the partitions, whose Liberty gives 277 ps from their clock
pin to their registers, and spreads them over 138 ps at the slow corner and 85 ps at the fast one. That spread,
not the logic, makes the hold repair. A second run of the tree alone, with the clock wires estimated on M5
(19 ohm/um) instead of the platform's 51 ohm/um, narrowed it:

.. code-block:: text

   TOPLAT2 slow gated   n=6151 min=472.5 median=530.2 max=558.4
   TOPLAT2 slow port    n=549 min=536.2 median=540.6 max=553.5
   TOPLAT2 fast gated   n=6151 min=292.6 median=330.3 max=348.8

The top's flow now sets that before its tree (``gossamer_pre_cts.tcl``). The remaining 86 ps lie inside the
branches of the 75 clock gates, which is the next fix before the top's timing can be judged after the tree.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - setup repair after the tree
     - -391 ps on ``scan_en`` to ``ring_clk`` registers (flow only, now cut), 3,636 endpoints left
   * - hold repair
     - 7,496 endpoints, -141 ps, stopped at 4,360 buffers
   * - register arrivals, slow
     - 518 to 657 ps, median 590
   * - register arrivals, fast
     - 343 to 428 ps, median 388
   * - register arrivals, slow, clock wires on M5
     - 472 to 558 ps, median 530

Not run: the top's route and sign-off.

No layout picture was kept of this run: its database was replaced by the next run before it was drawn. The latest top layout is in ``runs/gossamer-place-3.rst``.
