bank_group partial sign-off
===========================

The first routed database of the partition (``6_final.odb`` and ``6_final.gds`` in the build folder, written at
03:41 on 2026-12-20 from the flow scripts then in the working tree, which are not pinned to a commit) was run through
the sign-off command for the checks that need no simulation, DRC or LVS:

.. code-block:: text

   signoff run signoff/bank_group.toml -j 6 --only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics,placement,routing,size

Every item of those checks passed. Each check still printed FAIL, because ``signoff/pending`` listed it as open,
and a pending row under which nothing fails must be removed. The rows were removed.

.. code-block:: text

   PASS  size         2 of 2 items passed
         note: the design has 13620 of the 44000 cells planned
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   figures: die_area_um2=14253 cell_area_um2=2079.8 wire_length_um=1.4676e+05 setup_slack_ns=0.060564
            hold_slack_ns=0.006431 timed_endpoints=8248

   note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   note: one set of RC rules serves the slow and the fast corner
   note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, every mode and corner
     - +60.6 ps
   * - worst hold slack, every mode and corner
     - +6.4 ps
   * - cells (placed)
     - 13,620
   * - cell area
     - 2,079.8 um²

Not run: lock, design, bench, coverage and mutants (CI runs them), gatesim, equiv, rtl, structure, crossings,
macros, grid, antenna, power, ir, drc and lvs. The setup figure rests on the typical-only timing view of the banks
and is an estimate on those paths.

.. image:: images/bank_group-final.png
   :width: 600

The picture is drawn from the partition's later clean route (``runs/bank_group-run-4.rst``), which replaced the
database judged here in the build folder. The database of this run was not drawn before it was replaced.
