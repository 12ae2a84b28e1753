bank_group rebuilt on a new machine, and its timing views corrected
==================================================================

The build folder did not survive a change of machine, so the partition was built again from the committed files
with ``make -f flow/flow.mk bank_group-abstract FLOW_CORES=8`` at commit e24e170, whose partition sources are those
of run ``bank_group-signoff-3``. Synthesis to GDS took 20 minutes, 12 of them in detailed routing
(``Took 726 seconds: detailed_route``). The run repeated the earlier one exactly: the same 14,983 synthesized cells,
the same markers after each routing pass (6,120, 957, 510, 21, 5, 0), a layout picture equal byte for byte to
``images/bank_group-final-5.png``, and the same figures in ``runs/signoff.csv``.

.. image:: images/bank_group-final-5.png
   :width: 600

The final partition of this run, the picture of run ``bank_group-signoff-3``, which this run drew again byte for byte.

Timing views
------------

``flow/scripts/write_abstract.tcl`` sourced the constraints before it read the extracted parasitics. The
constraints time the design to find the mean clock arrival, and the models written after that read short. The
script was run a second time on the same final database at the slow corner with the parasitics read first:

.. code-block:: text

   east_ret_read0_valid, clock to output, first load index (ps)
   constraints first (as built):   349.17734,353.37296,361.01492,375.83353,405.20908,463.82098,580.93414
   parasitics first:               376.50174,380.69736,388.33932,403.15796,432.53351,491.14542,608.25848

1,040 tables of the slow view differ, each 21.7 to 29.3 ps longer at its first index with the parasitics read
first (the old script was run again on the same database to compare them). The
script now reads the parasitics first (commit e3f1257), as ``make views`` already did, and the three views were
written again, one corner a session. The top's flow reads these views, so every top stage ran again after them.

Sign-off
--------

.. code-block:: text

   signoff run signoff/bank_group.toml -j 4 --out build/signoff/bank_group --record
   PASS  slack        36 of 36 items passed, 78 s
   PASS  bench        15 of 15 items passed, 327 s
   PASS  ir           2 of 2 items passed, 454 s
   PASS  gatesim      24 of 24 items passed, 541 s
   PASS  drc          3 of 3 items passed, 570 s
   PASS  mutants      2 of 2 items passed, 585 s
   figures: ... setup_slack_ns=0.051094 hold_slack_ns=0.020491 timed_endpoints=8248 ...
   SIGNOFF PASS bank_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run ``bank_group-signoff-3``
     - this run
   * - worst setup slack, every mode and corner
     - +51.1 ps
     - +51.1 ps
   * - worst hold slack, every mode and corner
     - +20.5 ps
     - +20.5 ps
   * - synthesized cells
     - 14,983
     - 14,983
   * - outline
     - 14,253 um2
     - 14,253 um2

The sign-off does not read the timing views, so its figures are unchanged. Flat timing across the hierarchy and
the project's own checks need the top's final database, which this run does not have.
