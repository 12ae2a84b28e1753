gossamer chain rebuilt from an empty build folder on a new machine
=================================================================

The build folder did not survive a change of machine, and every database with it. The chain
``make gossamer-final FLOW_CORES=12`` was started from an empty folder at commit 0665dd8 at 14:24, beside CI at
3 cores and the late change's trial (run ``gossamer-eco-trial-5``). Its stage inputs are those of run
``gossamer-signoff-5`` (the base stages' keys were last seen to match at commit 806aaa2, run
``gossamer-eco-5``), so it should repeat the eighth pass; the figures below are read from its logs and set
beside those runs. The route stage's database and keys survived into the next session on the same machine, and
the same command, started again at commit 683d621 (whose stage inputs are those of 0665dd8) at 20:53, found the
stages up to route unchanged and ran repair, tune, finish and final, to 01:23.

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
   * - repair on the routed wires
     - 866 cells added, 428 resized, 1,767 swapped to another Vt; before and after lines below; full detailed
       route 35,906, 11,736, 10,518, 1,660, 536, 155, 47, 29, 26, 26, 11, 8, 8, 0 markers, 1 h 43 min at 12
       threads, peak 30.7 GB (stage 20:53 to 00:30)
     - the same counts, lines and markers (run ``gossamer-signoff-5``; stage 1 h 53 min, route 49 min)
   * - tune, finish, final
     - 12 SLVT rounds, round 1 6,843 cells and 5,162 swapped, round 12 2,266 cells and 17 swapped; tune_after lines
       below (00:30 to 01:16); 3,204 M6 fills redrawn; ``gossamer final: done`` at 01:23
     - the same rounds and lines

.. code-block:: text

   [INFO DRT-0267] cpu time = 33:35:23, elapsed time = 03:21:00, memory = 21417.26 (MB), peak = 27472.27 (MB)

Every stage read so far repeated the eighth pass. Detailed routing took about twice as long as on the earlier
machine (3 h 21 min against 1 h 35 min in the two runs' DRT-0267 lines; this one reports ``Intel(R) Xeon(R)
Processor @ 2.00GHz``, 15 cores), the first two passes most of it.
The repair stage, started at 19:51, was stopped by hand at 19:55 to give CI the cores before that session's end,
and ran in full when the chain was started again. Its own extraction, one corner a session, and the tune stage's,
as the stages logged them (``5_4_repair.log``, ``5_5_tune.log``):

.. code-block:: text

   route_repair: before
   route_repair: slow        -219.1 ps   -230971.7 ps     -48.0 ps       -74.8 ps    666
   route_repair: typical      -47.7 ps      -521.2 ps     -51.2 ps      -596.4 ps    127
   route_repair: fast          35.3 ps         0.0 ps     -79.8 ps     -1592.4 ps    124
   [INFO DRT-0267] cpu time = 16:48:00, elapsed time = 01:43:22, memory = 24636.14 (MB), peak = 30678.70 (MB)
   route_repair: after
   route_repair: slow        -253.5 ps   -133148.5 ps     -35.3 ps       -96.5 ps    244
   route_repair: typical      -43.7 ps       -73.8 ps     -34.5 ps      -156.1 ps     34
   route_repair: fast          66.1 ps         0.0 ps     -37.4 ps      -975.3 ps     20
   route_tune: SLVT round 12, 2266 cells on missing paths, 17 swapped, 199 kept for hold, setup -224.9 ps, hold -37.4 ps
   route_repair: tune_after
   route_repair: slow        -224.9 ps    -19733.6 ps     -35.4 ps       -97.1 ps    203
   route_repair: typical      -26.3 ps       -26.3 ps     -34.5 ps      -155.8 ps     34
   route_repair: fast          75.9 ps         0.0 ps     -37.4 ps      -981.1 ps     20

Every line equals the eighth pass's (run ``gossamer-signoff-5``).

Sign-off on the rebuilt databases, without a record
---------------------------------------------------

``signoff run signoff/bank_group.toml -j 4 --out build/signoff/bank_group`` on the rebuilt partition, beside the
repair stage (22 minutes):

.. code-block:: text

   figures: ... setup_slack_ns=0.051094 hold_slack_ns=0.020491 timed_endpoints=8248 ...
   SIGNOFF PASS bank_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slacks equal those of the recorded run ``bank_group-signoff-4``.

``signoff run signoff/gossamer.toml --only slack,clocks,electrical -j 12 --out build/signoff/base-sta`` on the
rebuilt top's final database:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 203 pins over; worst _56010_/B 0.504 ns (at most 0.32), _45196_/Y 0.4953 ns (at most 0.32)
   OPEN  slack        34 of 42 items passed
           fail setup/func/SS: -0.22492 ns (at least 0), core_rd1_ready to
                u_request_path.g_partition[2].read1_valid[0]$_SDFF_PN0_/D; 667 of 17174 endpoints miss, by 19.74 ns in all
           fail hold/func/SS: -0.035243 ns (at least 0), core_rd1_ready to
                u_request_path.g_partition[0].write_size[2]$_DFF_P_/D; 6 of 16917 endpoints miss, by 0.09609 ns in all
           fail setup/func/TT: -0.029039 ns (at least 0), core_rd1_ready to ...read1_valid[0]$_SDFF_PN0_/D; 1 of 17174 endpoints miss
           fail hold/func/FF: -0.034149 ns (at least 0), scan_in[13] to
                g_context[0].u_stream_context.index[39]$_SDFF_PN0_/SI; 97 of 16917 endpoints miss, by 0.9513 ns in all
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.16507 ns (at most 0.05555),
                g_context[3].u_stream_context.load_index[4]$_SDFF_PN0_/CLK at 0.747, mean 0.5819; 134 of 3884 port registers over
   SIGNOFF PARTIAL gossamer (not signed off): 0 passed; open: slack, clocks, electrical; not run: lock, design, ...

The run took 32 minutes, the clocks group 29 of them.
These checks read the figures of the recorded run ``gossamer-signoff-5`` on the eighth pass's database. The
other checks of that run were not run on the rebuilt database.

.. image:: images/gossamer-signoff-5.png
   :width: 600

The final database of this run (``6_final.odb``), drawn by ``make -f flow/flow.mk gossamer-image
IMAGE_STAGE=6_final``: the picture equals that of run ``gossamer-signoff-5`` byte for byte (md5
de50b885e621d0baf70c78f0dba22fc2), so that file stands here. The routed top (``5_route.odb``) drawn the same way
equals the picture of run ``gossamer-route-8``.
