bank_group first full route
===========================

The partition with the early bank clocks routed globally without overflow, and the detailed router went from
5,701 markers after the first pass to 97 after the fifth, then stayed there:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5701.
   [INFO DRT-0199]   Number of violations = 1011.
   [INFO DRT-0199]   Number of violations = 729.
   [INFO DRT-0199]   Number of violations = 157.
   [INFO DRT-0199]   Number of violations = 97.

Every remaining marker lay within 0.3 um of the north edge, on M5, between a signal pin's wire and a supply
strap:

.. code-block:: text

   violation type: Short
       srcs: net:west_ret_read1_data[80] net:VSS
       bbox = (39.3590, 97.3330) - (39.3610, 97.4700) on Layer M5

The M5 straps, which are the partition's supply pins, ran up to the die edge, off the signal track grid, and the
pin placer put pins on the tracks next to them. The router cannot move a pin, so the markers could not clear,
and the run was stopped in the sixth pass. The core now ends four rows (1.08 um) below the north edge, so the
rows and the straps stop short of the pins and every pin has a clear band to leave by. The die stays
146.232 x 97.47 um; the starting utilization over the smaller core is 52.7%.

.. list-table::
   :header-rows: 1

   * - core
     - markers after the last pass
     - where
   * - up to the north edge
     - 97 (29 shorts, 58 spacing), stopped
     - M5 pins against supply straps, y above 97.2 um
   * - ending 1.08 um below the north edge
     - 2 (:doc:`bank_group-route-2`)
     - M5 spacing at the clock pin

Not checked on this run: routed timing and the sign-off checks, since no final database was written.

No layout picture was kept of this run: its database was replaced by the next run before it was drawn. The latest partition layout is in ``runs/bank_group-run-4.rst``.
