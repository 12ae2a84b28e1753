gossamer placement with the restructured loop
=============================================

The top was synthesized from commit b5acf84 (six contexts, the loop's next state selected by the core readies
through kept ``late_select`` modules) and placed twice on the floorplan that ``flow/gossamer/config.mk`` gave at that commit (die 314.496 x 267.3 um). Both runs
read the partition's abstract that was written before its routing, and were timed at the slow corner with placement
parasitics and ideal clocks, in a session of their own that reads the SS Liberty files, the placed database and
its SDC.

The earlier placement of -730 ps (``gossamer-place-1``) had been built from a canonicalized netlist of the first,
unrestructured loop at eight contexts, because only the synthesis step had been repeated. Both runs here start
from ``do-yosys-canonicalize``.

With routability-driven global placement, the top had stayed at an overflow of about 0.14 for over 2,900
iterations with a rising penalty, in two separate runs, and was stopped. With ``GPL_ROUTABILITY_DRIVEN = 0`` the
placement converged. Congestion is now judged at global route, which has not been run on this netlist.

.. code-block:: text

   run 1 (floorplan repair skipped):   wns max -119.8   tns max -67674.0
   run 2 (floorplan repair_timing on): wns max -108.1   tns max -26312.0

   u_stream_scheduler.return_open0$_SDFF_PN1_/QN          73.8
   u_stream_scheduler.u_ready_select/_1037_/Y (NOR2x2)   815.0
   u_request_path.req_write_data[29]$_SDFF_PN0_/D       1165.8   slack -108.1

The worst paths are now register to register. They run from the scheduler's state through the write pick of each
ready combination and the ready select (815 ps), and then through the 128-bit write-data multiplexer and its
fan-out buffers to ``req_write_data`` (350 ps). ``req_write_valid`` fails by the same route, since its port-group
decode also follows the selected write grant. The core readies themselves no longer limit the loop.

.. list-table::
   :header-rows: 1

   * - run
     - synthesized cells (top's own)
     - WNS (ps)
     - TNS (ns)
     - worst group
   * - gossamer-place-1 (stale netlist)
     - 33,178
     - -730
     - -359
     - ``core_rd1_ready`` to ``req_write_data``
   * - run 1, floorplan repair skipped
     - 30,664
     - -120
     - -67.7
     - scheduler state to ``req_write_valid``
   * - run 2, floorplan repair on
     - 30,664
     - -108
     - -26.3
     - scheduler state to ``req_write_data``

.. image:: images/gossamer-place-3.png
   :width: 600

The target for placement, 5% of the period (-56 ps), is missed by 52 ps. The fix that follows from the path is
to build the write slot's data, address and valid bits for each of the four ready combinations, from the write
pick of that combination, and to select the finished register inputs by the readies, as is already done for the
scheduler's own state. That needs a new port between ``stream_scheduler`` and ``request_path``, so the reference
loop in ``rtl/reference`` must be compared through the same ports. It was not started in this session.

Also seen: ``scan_en`` to the scan-enable pins of the ring node's staging fails its 1.111 ns bound by 57 ps in
run 1 and passes by 17 ps in run 2. Not run on this netlist: clock tree, hold, global and detailed routing.
