gossamer third layout pass: corrected RTL, new clock tree and grid
===================================================================

The top was synthesized and laid out again from commit 93b3256: the request registers per partition, the corrected
scheduler pointers, the route commit rule, the partition rebuilt with its bank check armed after reset (run
``bank_group-signoff-3``), the clock tree of run ``gossamer-cts-3`` and the grid of run ``gossamer-grid-1``. The
chain ran with ``make -f flow/flow.mk gossamer-route FLOW_CORES=10``; the partition's stages were skipped on
unchanged inputs. This record covers the stages up to detailed routing.

.. image:: images/gossamer-cts-4.png
   :width: 600

The band's logic still forms one clump around the scheduler, with the request copies along its south edge (dark
blue) and the fabric port and return path to the west.

.. list-table::
   :header-rows: 1

   * - stage
     - second pass (d85ccd1 RTL)
     - third pass
   * - synthesis, cells with the kept modules
     - 41,340
     - 43,207 (request copies +564 flops, pointer logic +1,234 cells)
   * - placement, setup after repair (ideal clocks, SS)
     - +76.6 ps
     - +62.9 ps
   * - clock tree, setup / hold after repair (placement parasitics)
     - +0.83 / +10.02 ps, 2,754 hold buffers
     - +2.91 / +10.00 ps, 1,394 hold buffers
   * - skew check on the clock tree, partition copies from the top's mean (SS / FF)
     - -51.0 to +36.5 ps (routed, SS)
     - -18.2 to -14.0 / -2.1 to +1.5 ps, PASS
   * - global route
     - 0 overflow after 29 iterations, 916,720 um
     - 0 overflow after 11 iterations, 947,713 um
   * - setup on the global routes (SS), before / after slew repair
     - -114.3 / -87.9 ps
     - -238.6 / -221.6 ps
   * - slew misses on the global routes, before / after
     - not recorded
     - 370 / 128
   * - hold on the global routes (SS)
     - not recorded
     - -10.2 ps

The skew figures of the third pass come from ``scripts/skew_report.sh gossamer --odb`` on the clock-tree database,
after the check was changed to time the partition without its port driver (commit a87c89a); they are
estimates from placement parasitics.

Cause of the setup miss at global route
---------------------------------------

Every one of the 1,762 failing endpoints is a request copy: the write pick's outputs into
``u_request_path.g_partition[N].write_*``. The worst path runs from ``g_context[1].u_stream_context.endpoint[0]``
through the pick to ``u_request_path.g_partition[0].write_bank``. The same path, read once with placement
parasitics and once with the global routes in one session:

.. code-block:: text

   placement parasitics     place11186/Y (BUFx6f)  21.3 fF  wire  33.0 ps   slack   -1.0 ps
   global routes            place11186/Y (BUFx6f)  50.6 fF  wire  88.7 ps   slack -221.6 ps
                            place11790/Y (BUFx10)  39.0 fF  wire 136.4 ps (36 loads)

The four copies of each bit are placed toward their partitions' port groups, up to 100 um apart along the band's
south edge (``g_partition[0]`` at x = 93 to 207 um, ``[1]`` at 142 to 252 um), so each pick output is a four-pin
net across the band, and its routed capacitance is 2.4 times its placement estimate. The placement-stage repair and
the clock tree's repair saw these nets met and did not buffer them. The copies cost the pick side the wire that the
port side had before, while the port side has the top's 55% of the period (0.611 ns) for a wire of about 110 um.
The copies belong beside the write pick, with only the wires to the port groups crossing the band.

The clock adds to it. The top's registers are clocked 600 to 690 ps after the port at SS, since the tree matches the
partitions' internal latency (226 ps behind a 394 ps branch). With 5% OCV on clock paths that part near the root,
the launch and capture clocks of this path differ by 65 ps after pessimism removal (634.6 ps late against
525.6 + 43.5 ps early). A shorter partition branch lets the whole tree be shorter.

Three trials followed, each outside the chain and judged at global route or earlier:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - bounded setup repair on this database's global routes (``repair_timing -setup -repair_tns 20
       -max_iterations 300`` inside an incremental global route, 4 threads)
     - -221.6 ps to -148.9, -134.1, -118.6 and -111.7 ps after 10, 20, 30 and 40 iterations (about 15 minutes,
       mostly resizing); stopped there to free the cores
   * - the copies fenced in one block of 66 x 10.8 um at the band's south edge above the central channel
       (``dbRegion`` of type EXCLUSIVE, 40% full)
     - global placement diverged (GPL-0305) before the skip-IO placement ended, at 30 rows and 60% full and again
       at 40 rows and 40% full; dropped
   * - ``PLACE_DENSITY`` 0.45 in place of 0.60, to spread the band's clump
     - setup after placement repair +14.0 ps (against +62.9); the clock tree stage's repair, on placement
       parasitics, was still at -36.4 ps after 200 iterations (against +2.91 at 0.60) and was stopped, so its
       global route was not judged

Late change on this clock tree
------------------------------

The late change's edit on this clock-tree database (run ``gossamer-eco-trial-1``) adds 53 cells and moves none, but
its new paths from the ingress head registers through its decode into the write pick miss by up to 99.7 ps at SS on
placement parasitics. The head registers are clocked 78 ps after the registers they reach, and the decode takes
272 ps. The base needs that margin before it is frozen.

Not done
--------

Detailed routing ended clean after 17 passes, in 2 hours 40 minutes at 10 threads beside other runs:

.. code-block:: text

   35365 10147 8895 1150 512 130 76 59 48 48 40 27 22 22 3 3 0   (DRT-0199, markers after each pass)

The repair stage then started on the routed database. Its timing before any change, on the wires extracted by
OpenRCX, one corner at a time:

.. code-block:: text

   route_repair: corner      setup WNS      setup TNS     hold WNS       hold TNS   slew
   route_repair: slow        -297.8 ps   -233922.1 ps     -12.3 ps       -12.3 ps    528
   route_repair: typical       25.5 ps         0.0 ps      -5.3 ps        -5.3 ps    108
   route_repair: fast         116.1 ps         0.0 ps     -11.4 ps       -55.4 ps     97

Against the second pass's routed database (SS setup -118.1 ps, hold -64.7 ps at SS and -53.7 ps at FF), hold is
nearly met with the new clock tree, while setup at SS is worse by the write-pick miss found at global route. The
repair's own result, finishing, the final report, sign-off and the own checks of the third pass had not ended when
this record was written.
