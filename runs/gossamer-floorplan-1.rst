gossamer first floorplan
========================

The die is 314.496 x 267.3 um: the 2 x 2 array of 146.232 x 97.47 um partitions with 12 um channels and 5 um
margins, and a north band of 55.36 um above it. The first attempt stopped at the first mirrored copy:

.. code-block:: text

   gossamer_macros: u_bank_group_1 at (163.232, 114.47) MY
   [ERROR MPL-0005] Couldn't align pin u_bank_group_1/east_req_read1_lane[3] from the RightWayOnGridOnly layer M5
   with the track-grid.

With M3 and M5 pins no mirrored origin can put both layers on the top's tracks (:doc:`bank_group-place-1`). With
M5 alone every origin on the 0.048 um grid does, yet ``place_macro`` refused all five mirrored origins that were
tried, on the same message. The partitions are now placed through odb (orientation, location, FIRM), and the
script stops if any signal pin of a copy is off the M5 tracks; none is. The snapping first gave a channel of
12.02 um, which the floorplan check failed, so the east column is now snapped down (11.98 um).

.. image:: images/gossamer-place-1.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - ``place_macro`` MY, M3 and M5 pins
     - MPL-0005
   * - ``place_macro`` MY, M5 pins, five origins
     - MPL-0005 at each
   * - odb, origins on 0.048 um
     - placed, 0 of 3,640 pins off track, channel 12.02 um (check failed)
   * - odb, east column snapped down
     - channels 11.98 and 12.00 um
