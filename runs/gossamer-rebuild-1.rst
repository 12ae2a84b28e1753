gossamer chain rebuilt from an empty build folder on a new machine
=================================================================

The build folder did not survive a change of machine, and every database with it. The chain
``make gossamer-final FLOW_CORES=12`` was started from an empty folder at commit 0665dd8 at 14:24, beside CI at
3 cores and the late change's trial (run ``gossamer-eco-trial-5``). Its stage inputs are those of run
``gossamer-signoff-5`` (the base stages' keys were last seen to match at commit 806aaa2, run
``gossamer-eco-5``), so it should repeat the eighth pass; the figures below are read from its logs and set
beside those runs.

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - eighth pass (runs ``gossamer-route-8``, ``gossamer-signoff-5``)
   * - partition, synthesis to abstract
     - 14:24 to 15:08; markers after each routing pass 6,120, 957, 510, 21, 5, 0
     - 30 minutes; 6,120, 957, 510, 21, 5, 0 (run ``bank_group-signoff-4``)
   * - top synthesis
     - 42,518 cells
     - 42,518 cells
   * - top placement
     - worst slack max 64.89 after the placement repair (15:08 to 15:28 with synthesis)
     - 64.89
   * - clock tree
     - 80 leaf buffers for 150 registers, 1,348 hold buffers, worst slack max 1.57, min 10.00 (15:28 to 15:50)
     - the same (13 minutes)
   * - global route with slew repair
     - 991,170 um; worst slack max -247.604 before and -209.906 after the repair, min -92.777; slew violators
       1,339 to 106 (15:50 to 16:25)
     - the same (24 minutes)
   * - detailed route, 12 threads
     - 39,754, 13,082, 11,913, 2,203, 726, 242, 80, 29, 26, 4, 3, 3, 1, 1, 1, 1, 0 markers after each pass;
       866,491 um; 3 h 21 min (16:25 to 19:51), peak 27.5 GB
     - the same markers in 17 passes, 97 minutes, peak 27.2 GB

.. code-block:: text

   [INFO DRT-0267] cpu time = 33:35:23, elapsed time = 03:21:00, memory = 21417.26 (MB), peak = 27472.27 (MB)

Every stage read so far repeated the eighth pass. Detailed routing took about twice as long as on the earlier
machine (3 h 21 min against 1 h 35 min in the two runs' DRT-0267 lines; this one reports ``Intel(R) Xeon(R)
Processor @ 2.00GHz``, 15 cores), the first two passes most of it.
The repair stage had started and was stopped by hand at 19:55, to give CI the cores before the session's end;
the tune, finish and final stages have not run, so no final database or sign-off of this run exists. The route
stage's database and keys were left in the build folder.

.. image:: images/gossamer-route-8.png
   :width: 600

The routed top of this run (``5_route.odb``), drawn by ``make -f flow/flow.mk gossamer-image IMAGE_STAGE=5_route``:
the picture equals that of run ``gossamer-route-8`` byte for byte, so that file stands here.
