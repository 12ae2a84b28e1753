bank_group rebuild and sign-off on the corrected RTL
====================================================

The partition was built again with ``make -f flow/flow.mk bank_group-abstract FLOW_CORES=8`` from commit ed0e0ba,
whose partition sources differ from the signed-off build of run ``bank_group-signoff-2`` in two places: the bank
check in ``bank_channel.sv`` is armed once reset has been seen (the top's gate-level simulation stopped on it from
two of three random starts), and hold is repaired to 25 ps in place of 10 (``HOLD_SLACK_MARGIN``), so that at least
10 ps are left at sign-off. The package's ``TOP_CHAINS`` also changed, which the partition does not read, but the
stage keys count it, so every stage ran. Synthesis to GDS and the three timing views took about 45 minutes beside
other runs, 31 minutes of it in detailed routing.

The synthesized netlist changed a little: 14,983 cells in place of 14,985, with small differences in mapping
(for example AO21x1 306 to 304, BUFx3 159 to 163). The bank check itself is not synthesized, in either version.

.. image:: images/bank_group-final-5.png
   :width: 600

Hold repair after the clock tree inserted 2,801 buffers and left the flow's worst hold slack at 25.0 ps and setup at
+39.4 ps. Detailed routing ended clean after six passes (6,120, 957, 510, 21, 5, 0 markers).

A full run with every check signed the partition off and recorded its figures in ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/bank_group.toml -j 4 --out build/signoff/bank_group --record
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  slack        36 of 36 items passed, 240 s
   PASS  bench        15 of 15 items passed, 543 s
   PASS  ir           2 of 2 items passed, 794 s
   PASS  gatesim      24 of 24 items passed, 815 s
   PASS  drc          3 of 3 items passed, 962 s
   PASS  mutants      2 of 2 items passed, 988 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS bank_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run ``bank_group-signoff-2``
     - this run
   * - worst setup slack, every mode and corner
     - +90.7 ps
     - +51.1 ps (func, SS)
   * - worst hold slack, every mode and corner
     - +6.0 ps
     - +20.5 ps (FF); 28.2 ps at TT, 45.3 ps at SS
   * - static IR drop, VDD, fed at the top's via stacks
     - 0.33%
     - 0.30% (2.12 mV), with the feed points of the top's new grid
   * - cell area
     - 2,073 um2
     - 2,214 um2
   * - power, bench run ``test=workload`` at TT
     - 31.6 mW
     - 31.8 mW
   * - outline goal
     - not yet a goal
     - 14,253 um2 (146.232 x 97.470 um), goal at most 14,254

The extra hold buffers cost 39.6 ps of setup slack, which still leaves 51 ps. The bench figures in the record are
those of the top's RTL at commit 93b3256 (2,841 accesses per 1,000 cycles), which the partition's bench runs.
Flat timing across the hierarchy and the project's own checks were not run on this database here; the top's final
database is not built yet.
