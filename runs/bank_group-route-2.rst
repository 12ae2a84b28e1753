bank_group second full route
============================

With the rows and straps ending 1.08 um below the north edge, the detailed router cleared the pin shorts and went
from 5,695 markers to 2 by the seventh pass. Those two stayed to the 64th:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:scan_en net:clk
       bbox = (87.5280, 97.2370) - (87.5520, 97.4700) on Layer M5
   violation type: Metal Spacing
       srcs: net:rst_n net:clk
       bbox = (87.5760, 97.2850) - (87.6000, 97.4700) on Layer M5

The clock's root net is routed with double spacing, and the pin placer had put ``scan_en`` and ``rst_n`` on the
tracks next to the ``clk`` pin. The pin script now keeps ``clk`` in a region of its own, 2 um from the other
control pins.

The final report then stopped on the supply grid:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (17.766um, -0.009um) - (55.350um, 0.009um), layer: M1.
   Error: final_report.tcl, 61 PSM-0069

The bottom rail of each channel lay on the die edge, half outside it, and pdngen had removed its vias
(PDN-0195), so it floated. The rows now start one row (0.27 um) above the south edge, where the banks stand, and
the lowest rail is inside the die. The GDS and the abstract were still written from this run, so that the top
could go on; its routed figures, from the flow's own extraction:

.. code-block:: text

   worst slack max 64.54
   worst slack min 0.66
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - overflow 0
   * - detailed route
     - 2 markers (M5 spacing at the clock pin) after 64 passes
   * - routed, one extraction corner
     - setup +64.5 ps, hold +0.7 ps, TNS 0
   * - final report
     - stopped on a floating VSS rail (PSM-0069)

Not run on this database: sign-off. The next run, with both fixes, is the one to sign off.

No layout picture was kept of this run: its database was replaced by the next run before it was drawn. The latest partition layout is in ``runs/bank_group-run-4.rst``.
