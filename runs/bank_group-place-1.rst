bank_group first placement
==========================

The outline was sized from the synthesis of 14,980 cells. With the scan flops swapped in, the cells take
1,809 um², and with the four banks (5,618 um²) the outline at 52% is 146.232 x 97.470 um (1.500:1, 361 rows).
The banks stand flush with the south edge, bank 0 of each pair mirrored, and the logic channels are 39.68 um wide,
with a band of 13.47 um above the banks. The placed design met timing with margin at the slow corner, on ideal
clocks:

.. code-block:: text

   tns max 0.00
   worst slack max 260.81          (scan_en to a clock gate, flow only)
   east_ret_read0_data[59] (output)   470.00  184.75  285.25 (MET)

.. image:: images/bank_group-place-1.png
   :width: 600

The logic packed into the top two thirds of each channel at the placement density of 0.60. Global routing then
had no overflow (M3 at 38%, the busiest layer), and the clock tree left +72 ps of setup slack and +15 ps of hold
after repair. The first detailed-route pass, however, ended with 8,966 markers after 25 minutes and 7.6 GB,
mostly on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0    966     51    320      7    200     10     29
   eolKeepOut           0   2523      0    567      0    410      0     33

The run was stopped there for two reasons. The top's first floorplan could not place an east copy mirrored:

.. code-block:: text

   [ERROR MPL-0005] Couldn't align pin u_bank_group_1/east_req_read1_lane[3] from the RightWayOnGridOnly layer M5
   with the track-grid.

Mirroring maps the M3 tracks (0.036 um pitch, offset 0.009) onto the top's tracks only if the partition's width is
an odd multiple of 0.018 um, and the M5 tracks (0.048, 0.012) only if it is an odd multiple of 0.024 um, which no
width satisfies at once. The partition's signal pins are now on M5 alone, with one track between neighbours
allowed. The packed channels were the cause of the M2 markers, so the placement density is now 0.45 and the
logic spreads over the whole channel.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement, ideal clocks
     - setup +261 ps, TNS 0, hold -10 ps at the banks before the tree
   * - clock tree, repaired
     - setup +72 ps, TNS 0, hold +15 ps
   * - global route
     - overflow 0
   * - detailed route, first pass
     - 8,966 markers

Not checked in this run: routed timing, antennas, IR drop and sign-off, because the route was stopped.
