Runs
====

Each row is one run of a level through the stage that it reached. Setup and hold are the worst slack at the slow
and the fast corner at that stage; before the clock tree the clocks are ideal. Area is the standard-cell area of
the stage, macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
   * - :doc:`bank_group-synth-1`
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 1,654
   * - :doc:`bank_group-place-1`
     - detailed route, first pass (stopped)
     - +72 (clock tree)
     - 0
     - +15
     - 0
     - 8,966
     - 1,809 (placed)
   * - :doc:`bank_group-cts-2`
     - clock tree
     - +79
     - 0
     - +10
     - not run
     - not run
     - 1,988 (with hold buffers)
   * - :doc:`bank_group-route-1`
     - detailed route (stopped)
     - not timed
     - not timed
     - not timed
     - 0
     - 97
     - 1,988 (clock tree)
   * - :doc:`bank_group-route-2`
     - routed, final report stopped
     - +64.5
     - 0
     - +0.7
     - 0
     - 2
     - 2,131
   * - :doc:`bank_group-run-4`
     - final, GDS and abstract
     - +90.7 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0
     - 2,125
   * - :doc:`bank_group-signoff-1`
     - partial sign-off on the first routed database
     - +60.6 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0
     - 2,080
   * - :doc:`bank_group-signoff-2`
     - rebuilt to GDS, full sign-off passed
     - +90.7 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0
     - 2,073
   * - :doc:`gossamer-synth-1`
     - synthesis
     - -423 (no wires)
     - -70
     - not timed
     - not run
     - not run
     - 4,793
   * - :doc:`gossamer-floorplan-1`
     - floorplan
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 5,370 (with scan flops)
   * - :doc:`gossamer-place-1`
     - detailed placement
     - -730
     - -359
     - not timed
     - not run
     - not run
     - 5,911
   * - :doc:`gossamer-place-2`
     - detailed placement
     - -116
     - -51
     - not timed
     - not run
     - not run
     - 5,560
   * - :doc:`gossamer-cts-1`
     - clock tree, repair stopped
     - -391 (flow only)
     - -48
     - -114
     - not run
     - not run
     - not recorded
   * - :doc:`gossamer-place-3`
     - detailed placement
     - -108
     - -26.3
     - not timed
     - not run
     - not run
     - not recorded
   * - :doc:`gossamer-place-4`
     - detailed placement, with setup repair
     - -3.5
     - -0.018
     - not timed
     - not run
     - not run
     - not recorded
   * - :doc:`gossamer-cts-2`
     - clock tree with repair
     - +0.35
     - 0
     - +10.0
     - not run
     - not run
     - not recorded
   * - :doc:`gossamer-route-1`
     - detailed route, 64 iterations
     - -131 (global route estimate)
     - not timed
     - not timed
     - 0 (after 24 iterations)
     - 11 after the 64th iteration (from 26,653)
     - not recorded
   * - :doc:`gossamer-final-1`
     - final database and GDS, partial sign-off
     - -1,541 (flat, SS)
     - -95.0 (flat)
     - -41 (flat, SS)
     - 0
     - 11 router markers
     - not recorded
   * - :doc:`gossamer-signoff-1`
     - sign-off of the first final database, remaining groups
     - -977 (sign-off, SS)
     - -78.3 (sign-off)
     - -38.6 (sign-off, SS)
     - 0
     - 11 router markers; DRC 647 + 6 in 186 windows
     - not recorded
   * - :doc:`gossamer-route-2`
     - second pass, detailed route
     - -87.9 (global routes, after slew repair)
     - not timed
     - -66.2 (global routes)
     - 0 (after 29 iterations, adjustment 0.18)
     - 0 after nine passes (from 31,364)
     - not recorded
   * - :doc:`gossamer-grid-1`
     - floorplan; IR of the second final database with the new grid
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - :doc:`gossamer-cts-3`
     - clock tree with repair, partition branches
     - +1.16
     - 0
     - +10.0
     - not run
     - not run
     - not recorded
   * - :doc:`gossamer-repair-1`
     - repair on the routed wires, hold alone (stopped in detailed route)
     - -118.1 (extracted, SS, before)
     - -44.98 (before)
     - -64.7 (extracted, SS, before)
     - not judged
     - 780 at 30% of the first pass
     - not recorded
   * - :doc:`gossamer-eco-trial-1`
     - clock tree of the third pass, late change tried (placement parasitics)
     - -99.7 after the change (-17.4 before)
     - -62.17 after the change (-0.68 before)
     - -37.4 at FF, the same before and after
     - not run
     - not run
     - not recorded
   * - :doc:`gossamer-eco-trial-2`
     - clock tree of the fourth pass, late change with sized and placed gates (placement parasitics)
     - -11.5 after the change, the base's own (the change's paths +44.7)
     - -0.093 after the change (-0.084 before)
     - -28.5 at FF, the same before and after
     - not run
     - not run
     - not recorded
   * - :doc:`gossamer-eco-trial-3`
     - clock tree of the sixth pass, late change with the write pointer on the plain order (placement parasitics)
     - -20.04 after the change, the base's own (the change's paths +20.3)
     - -0.498 after the change
     - not run
     - not run
     - not run
     - not recorded
   * - :doc:`bank_group-signoff-3`
     - sign-off, corrected RTL, hold repaired to 25 ps
     - +51.1 (extracted, SS)
     - 0
     - +20.5 (extracted, FF)
     - 0
     - 0 markers; signoff drc passes
     - 2,214
   * - :doc:`gossamer-route-3`
     - detailed route of the third pass (setup judged at global route)
     - -221.6 (global routes, SS)
     - -117.0
     - -10.2 (global routes, SS)
     - 0 after 11 iterations
     - 0 markers after 17 passes
     - not recorded
   * - :doc:`gossamer-repair-2`
     - repair on the routed wires of the third pass, every step; the changed nets' route ended broken
     - -297.8 before; -893.0 after (extracted, SS)
     - -233.9 before; -554.1 after
     - -12.3 before; +27.3 after (extracted, SS)
     - not judged
     - 10,549 markers after 20 passes
     - not recorded
   * - :doc:`gossamer-route-4`
     - fourth pass through global route (copies beside the pick), trials
     - -249.7 (global routes, SS, after slew repair; 20 um trial)
     - not recorded
     - +10.0 (clock tree, placement parasitics)
     - 0 after 30 iterations (20 um trial)
     - not run
     - not recorded
   * - :doc:`bank_group-signoff-4`
     - rebuilt on a new machine, same result; timing views written with the parasitics read first
     - +51.1 (extracted, SS)
     - 0
     - +20.5 (extracted, FF)
     - 0
     - 0 markers; signoff drc passes
     - 2,214
   * - :doc:`gossamer-route-5`
     - fifth pass rebuilt on a new machine, routed; south copies halfway tried through global route
     - -245.2 (global routes, SS, after slew repair); -342.8 (extracted, SS)
     - -217.7 (extracted, SS)
     - -58.2 (global routes); -65.5 (extracted, FF)
     - 0 after 30 iterations, 994,091 um
     - 4 markers after 20 passes
     - not recorded
   * - :doc:`gossamer-repair-3`
     - repair on the routed wires of the fifth pass; the changed nets' route stopped on pin access
     - -342.8 before; -70.0 by the repair's own estimate (SS)
     - -217.7 before; -5.5 by estimate
     - -65.5 before; +10.0 by estimate
     - not judged
     - did not converge (53,590, 62,956 and 72,203 markers at three starts)
     - not recorded
   * - :doc:`gossamer-route-6`
     - sixth pass (south copies halfway), routed
     - -208.7 (global routes, SS, after slew repair); -264.6 (extracted, SS); +35.1 (TT)
     - -247.9 (extracted, SS)
     - -49.5 (global routes); -46.4 (extracted, FF)
     - 0 after 30 iterations, 1,012,046 um
     - 0 after 17 passes
     - not recorded
   * - :doc:`gossamer-signoff-2`
     - sixth pass, repaired and routed again in full, final; ``signoff --record``: SIGNOFF FAIL, slack, clocks and slew open
     - -199.2 (SS)
     - -131.3 (SS)
     - -32.8 (FF)
     - 0 (full global route of the repair stage, 1,013,015 um)
     - 0 router violations; signoff drc passes
     - 7,613.5
   * - :doc:`gossamer-tune-1`
     - second repair on the sixth pass's rerouted wires: two runs with buffers stopped in their detailed routes,
       then Vt swaps alone, no routing
     - -199.2 before; -57.3 after 7,180 swaps (SS, the stage's extraction)
     - -131.3 before; -1.88 after
     - -32.8 before and after (FF)
     - not run (no routing)
     - buffer runs did not converge (96,115 to 51,305 and 32,605 to 17,726 markers in four passes); swaps alone: none
     - not recorded
   * - :doc:`gossamer-signoff-3`
     - sixth pass with the Vt swaps, final; ``signoff --record``: SIGNOFF OPEN, slack, clocks and slew open
     - -57.3 (SS, 94 endpoints); +93.9 (TT)
     - -1.90 (SS)
     - -32.8 (FF)
     - 0 (repair stage's full global route)
     - 0 router violations; signoff drc passes
     - 7,613.5
   * - :doc:`gossamer-eco-1`
     - late change on the sixth pass's final database, routed among the kept wires
     - not timed (no routed result)
     - not timed
     - not timed
     - incremental (132 touched nets)
     - did not converge: 554 and 571 markers beside the change, 571 after two new-guide rounds
     - not recorded
   * - :doc:`gossamer-clock-trial-1`
     - seventh pass: both levels rebuilt from an empty build folder; clock tree with local buffers for far clk
       registers, judged at global route against the chain's tree
     - -171.5 (SS, global routes) against -208.7
     - -125.5 against -168.4
     - -55.8 against -49.5 (FF, global routes)
     - allowed by the flow, as in the chain
     - not run (global route only)
     - not recorded
   * - :doc:`gossamer-route-7`
     - seventh pass with local clock buffers, routed; repair stage running at the session's end
     - -281.8 (SS, extracted, before repair); +44.6 (TT)
     - -237.7 (SS)
     - -49.3 (FF)
     - allowed by the flow
     - 0 after 15 passes (103 min)
     - not recorded
   * - :doc:`gossamer-signoff-4`
     - seventh pass: repair with full reroute, Vt swaps, final; ``signoff --record``: SIGNOFF FAIL, routing failed
       (1 marker), slack, clocks and slew open; own checks but flat timing pass; views of the base written
     - -111.6 (SS, 313 endpoints); +127.3 (TT, the stage's extraction)
     - -8.05 (SS)
     - -32.5 (FF)
     - 0 (repair stage's full global route)
     - 1 router marker (metal spacing on M3); signoff drc passes
     - 7,637.3
   * - :doc:`gossamer-eco-2`
     - late change on the seventh pass's final database, window route
     - not timed (no routed result)
     - not timed
     - not timed
     - incremental (17,616 nets in the window)
     - stopped after two passes: 42,614 and 16,708 markers
     - not recorded
   * - :doc:`gossamer-clock-trial-2`
     - seventh pass's placement: local clock buffers fed from above their leaves (trunks), judged at global route
       against clock trial 1's tree; not adopted
     - -190.6 (SS, global routes) against -171.5
     - -164.6 against -125.5
     - -33.2 against -55.8 (FF, global routes)
     - 0 overflow
     - not run (global route only)
     - not recorded
   * - :doc:`gossamer-eco-3`
     - late change on the seventh pass's final database, window route to its end, three starts; stage failed on a
       pin without access point in its marker round
     - not timed (no routed result)
     - not timed
     - not timed
     - incremental (17,617 nets dropped)
     - settled at 14,946 markers after a retry; no database
     - not recorded
   * - :doc:`gossamer-route-8`
     - detailed route (fourth correction), sign-off trial before repair
     - -223.6 (SS, sign-off trial)
     - 219.9
     - -73.8 (FF)
     - 0
     - 0 markers after 17 passes; DRC passes
     - not recorded
   * - :doc:`gossamer-eco-trial-4`
     - late change's edit with the hold clear, eighth pass's clock tree
     - -45.1 (SS, placement parasitics; change's paths -39.0)
     - 10.21
     - -31.85 (FF)
     - not run
     - not run
     - 110 cells added, 0 moved
   * - :doc:`gossamer-signoff-5`
     - eighth pass: repair with full reroute, Vt swaps, final; ``signoff --record``: SIGNOFF OPEN (slack, clocks,
       slew); own checks but flat timing pass; views of the base written
     - -224.9 (SS, 667 endpoints); -29.0 (TT)
     - -19.74 (SS)
     - -34.1 (FF); -35.2 (SS)
     - 0 (repair stage's full global route)
     - 0 router markers after 14 passes; signoff routing and drc pass
     - 7,534.2
   * - :doc:`gossamer-eco-4`
     - late change on the eighth pass's final database, every signal net routed again around the kept clock wires;
       ``signoff --record``: SIGNOFF FAIL (frozen: 32 replaced gates not excepted), slack, clocks, slew open
     - -591.6 (SS, 976 endpoints)
     - -53.08 (SS)
     - -35.4 (FF)
     - 45 (global route with the clock wires kept)
     - 0 router markers after 8 passes (45 min)
     - 7,544.4
   * - :doc:`gossamer-eco-5`
     - late change on the eighth pass's final database, every signal net routed again on the base's own global
       routes; sign-off timing without a record; the grouped hold clear's run cut off by a machine shutdown
     - -382.2 (SS, 877 endpoints, no record); -138.9 (TT)
     - -37.02 (SS)
     - -35.0 (FF); -36.1 (SS)
     - incremental, touched nets only (GRT-0115 congestion warning; count not read)
     - 0 router markers after 14 passes (54 min)
     - not recorded
   * - :doc:`gossamer-rebuild-1`
     - the base chain rebuilt from an empty build folder on a new machine, to the final database; every stage
       repeats the eighth pass, and the final picture equals run ``gossamer-signoff-5``'s
     - -224.9 (SS, sign-off without a record), as the eighth pass
     - -19.74 (SS)
     - -34.1 (FF); -35.2 (SS)
     - 0 (991,170 um), as the eighth pass
     - 0 markers after 17 passes in the route stage (3 h 21 min at 12 threads) and 14 in the repair stage
       (1 h 43 min)
     - not recorded
   * - :doc:`gossamer-eco-trial-5`
     - late change's edit with the hold clear decoded by group, on the rebuilt clock tree (placement parasitics)
     - -45.1 after the change (change's paths -38.6)
     - 10.10
     - -31.85 (FF)
     - not run
     - not run
     - 116 cells added, 0 moved
   * - :doc:`gossamer-eco-6`
     - late change with the hold clear decoded by group, on the rebuilt final database, every signal net routed
       again on the base's own global routes; ``signoff --record``: SIGNOFF OPEN, 27 pass, slack, clocks, slew open
     - -277.1 (SS, 1,885 endpoints); -28.0 (TT)
     - -195.1 (SS)
     - -35.6 (FF); -37.1 (SS)
     - incremental, touched nets only (GRT-0115 congestion warning; count not read)
     - 0 router markers after 12 passes (1 h 53 min at 12 threads)
     - 7,545.1
   * - :doc:`gossamer-eco-6` (trial)
     - the ECO's endpoint net ``net13724`` routed again on the base's guides, every other wire kept (variant
       ``eco-net``, outside the chain, no GDS); sign-off timing without a record
     - -224.9 (SS, 989 endpoints, the base's own path); change's paths -160.9
     - -41.15 (SS)
     - -36.2 (FF); -37.3 (SS)
     - not run (guides from the base's route)
     - 0 router markers after 4 passes (39 min at 12 threads)
     - not recorded
