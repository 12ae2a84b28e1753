bank_group run with both edge fixes
===================================

This run took the partition from the unchanged synthesis through the stage keys of ``flow/flow.mk``, with the
clock pin kept 2 um from its neighbours and the rows starting one row above the banks' edge. The banks are now
placed through odb, because ``place_macro`` refuses a macro below the rows:

.. code-block:: text

   [ERROR MPL-0034] Cannot place u_west_bank0.u_macro at (0, 0) (16.72, 84), outside of the core (0, 0.27) (146.232, 96.39).

pdngen removed no via this time (no PDN-0195), and the floorplan and scan check passed on the placed design:

.. code-block:: text

   PASS starting utilization: 52.8% of the core, planned 52%
   PASS scan chains: 4 chains, longest 380 flops, 1517 scan flops
   8 passed, 0 failed

.. image:: images/bank_group-place-4.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement, ideal clocks
     - setup +258 ps, TNS 0
   * - clock tree, repaired
     - setup +96.9 ps, hold +10.0 ps, 776 hold endpoints, 1,787 hold buffers
   * - global route
     - overflow 0 (M3 at 38%)
   * - detailed route
     - 5,870 markers after the first pass, 815 after the second
