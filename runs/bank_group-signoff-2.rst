bank_group full sign-off
========================

The partition was rebuilt from an empty build folder at commit 30ef395 with ``make bank_group-abstract
FLOW_CORES=8``, synthesis to GDS and the three timing views in 31 minutes. The stages repeated run 4
(``bank_group-run-4``) exactly: 5,870 markers after the first detailed-route pass and none after the ninth,
and a final setup slack of +91.1 ps in the flow's report. The layout picture of run 4 stands for this database, whose flow repeated it step for step:

.. image:: images/bank_group-final-4.png
   :width: 600

The first full run (every check, both modes, every corner) failed only on the pending rows that earlier partial runs
had left. Every check passed each of its own items:

.. code-block:: text

   FAIL  equiv        6 of 7 items passed, 67 s
           fail pending/*: nothing fails under the pending row bank_group:equiv: remove the row
   FAIL  drc          3 of 4 items passed, 506 s
           fail pending/*: nothing fails under the pending row bank_group:drc: remove the row

The rows were removed, and the partition's IR run was fed at the 243 points per supply where the top's via stacks
land on its M5 straps (``signoff/bank_group_feed.toml``, written by ``scripts/feed_points.tcl`` from the top's
floorplan), as the plan requires. The second run, with ``--record``, signed the partition off:

.. code-block:: text

   signoff run signoff/bank_group.toml -j 6 --record --out build/signoff/bank_group-full-2
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  lvs          7 of 7 items passed, 94 s
   PASS  ir           2 of 2 items passed, 503 s
           pass drop/VDD: 0.32857 % (at most 1), 2.3 mV at u_west_bank1.u_macro (64.756, 41.904)
   PASS  gatesim      24 of 24 items passed, 530 s
   PASS  drc          3 of 3 items passed, 567 s
   PASS  mutants      2 of 2 items passed, 580 s
   SIGNOFF PASS bank_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, every mode and corner
     - +90.7 ps
   * - worst hold slack, every mode and corner
     - +6.0 ps
   * - static IR drop, fed at the top's via stacks
     - 0.33% (VDD), 0.31% (VSS), limit 1%
   * - power, bench run ``test=workload`` at TT
     - 31.6 mW, of which 30.2 mW are the banks' assumed 5 mW each and their Liberty
   * - DRC
     - 0 violations beyond the stock markers (11,578 stock markers)
   * - equivalence with the synthesized netlist
     - 516 of 516 outputs, 1,517 of 1,517 registers
   * - mutants
     - 28 of 30, 20 of 20 in control logic
   * - die, cells
     - 14,253 um², 2,073 um² of cells

Paths through the banks rest on their typical-only view, and the banks' power and IR drop rest on the assumed
5 mW each, so these figures are estimates. The bench of the partition runs through the top's bench, so the function
checks of this run used the top's RTL of commit 30ef395. The hold margin is still 6 ps, which only just covers what
flat timing at the top can take away; flat timing has not been run.
