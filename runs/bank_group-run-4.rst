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
     - 5,870 markers after the first pass, 815 after the second, 0 after the ninth
   * - final report
     - setup +91.1 ps, TNS 0; static drop 2.4 mV on VDD and 3.3 mV on VSS, fed over the M5 straps
   * - routed, the flow's one extraction for both corners
     - hold -4.8 ps
   * - sign-off timing, extracted for each corner
     - setup +90.7 ps, hold +6.0 ps, 8 of 8 timing checks passed

The detailed router cleared every marker in nine passes, and the GDS and the three views of the abstract
(slow, typical, fast, one session each) were written from this database. Repair ends at global route, and the
detailed wires took 15 ps from the 10 ps hold margin in the flow's own extraction, which uses one set of
parasitics for both corners. Sign-off extracts each corner and times every mode; its timing group passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 114 s
   PASS  clocks       10 of 10 items passed, 239 s
   figures: period_ns=1.111 setup_slack_ns=0.090661 hold_slack_ns=0.006031 timed_endpoints=8248

Paths through the banks rest on their typical-only view and are estimates. The 6 ps of hold left only just
covers the 4 to 6 ps that flat timing at the top can take from a block, so a hold repair on the routed database
is still the next change to the partition's flow. The static drop above is the flow's own estimate fed over whole straps; the
specification's 1% is judged by sign-off from the top's via-stack points, which has not run.

.. image:: images/bank_group-final-4.png
   :width: 600

The layout checks ran on the same database. Placement (4 of 4) and routing (6 of 6) passed, and the macros,
grid and antenna checks passed every item of their own; they failed only because the pending list still holds
rows for them that now cover nothing:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 14 s
   PASS  routing      6 of 6 items passed, 170 s
   FAIL  grid         7 of 8 items passed, 24 s
           fail pending/*: nothing fails under the pending row bank_group:grid: remove the row
   figures: die_area_um2=14253 core_area_um2=14056 cell_area_um2=2073.4 wire_length_um=1.4571e+05

Not run on this database: the function and logic groups, power, IR from the top's via-stack points, DRC and LVS.

Cells in the routed partition: 17,369 (50 SLVT, 0.3%), of which 1,925 are hold buffers; 2,125 um² of cells and
taps over 5,618 um² of banks.
