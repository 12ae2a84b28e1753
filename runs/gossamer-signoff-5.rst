gossamer sign-off, eighth pass (fourth correction)
==================================================

The chain ``make -f flow/flow.mk gossamer-final FLOW_CORES=12`` at commit 41c1204 continued the eighth pass
(run ``gossamer-route-8``, stage inputs of commit 2e67af7) from its route stage's database: repair on the routed
wires with a full reroute, the tune stage's SLVT swaps, finish and final. Then
``signoff run signoff/gossamer.toml -j 4 --out build/signoff/gossamer --record`` on its final database, at commit
7f86fa5, wrote the top's rows into ``runs/signoff.csv``.

.. image:: images/gossamer-signoff-5.png
   :width: 600

The final database, drawn by ``make -f flow/flow.mk gossamer-image IMAGE_STAGE=6_final``.

Repair, tune, finish
--------------------

The repair stage ran from 02:47 to 04:40 (1 h 53 min; its full detailed route 49 min in 14 passes, peak
30.6 GB). It repaired slew (386 buffers in 529 nets), setup (2,133 cells resized or swapped, -218.8 to -81.0 ps on
its own estimate, 1,446 endpoints left) and hold (to -15.2 ps, RSZ-0064: not every hold check within the margin),
then routed the whole top again. The tune stage swapped 6,841 cells of the missing paths to SLVT on the rerouted
wires and routed nothing. The stages' own extraction, one corner at a time:

.. code-block:: text

   route_repair: 866 cells added, 428 resized, 1767 swapped to another Vt, 0 removed
   route_repair: before
   route_repair: slow        -219.1 ps   -230971.7 ps     -48.0 ps       -74.8 ps    666
   route_repair: typical      -47.7 ps      -521.2 ps     -51.2 ps      -596.4 ps    127
   route_repair: fast          35.3 ps         0.0 ps     -79.8 ps     -1592.4 ps    124
   markers after each pass: 35906 11736 10518 1660 536 155 47 29 26 26 11 8 8 0
   route_repair: after
   route_repair: slow        -253.5 ps   -133148.5 ps     -35.3 ps       -96.5 ps    244
   route_repair: typical      -43.7 ps       -73.8 ps     -34.5 ps      -156.1 ps     34
   route_repair: fast          66.1 ps         0.0 ps     -37.4 ps      -975.3 ps     20
   route_tune: SLVT round 1, 6843 cells on missing paths, 5162 swapped, 612 kept for hold, setup -224.8 ps, hold -37.4 ps
   route_tune: SLVT round 12, 2266 cells on missing paths, 17 swapped, 199 kept for hold, setup -224.9 ps, hold -37.4 ps
   route_repair: tune_after
   route_repair: slow        -224.9 ps    -19733.6 ps     -35.4 ps       -97.1 ps    203
   route_repair: typical      -26.3 ps       -26.3 ps     -34.5 ps      -155.8 ps     34
   route_repair: fast          75.9 ps         0.0 ps     -37.4 ps      -981.1 ps     20

The full reroute undid most of the setup repair: -81.0 ps on the route stage's wires became -253.5 ps on the new
ones, as on the seventh pass (-75.4 to -228.9 ps). The SLVT swaps then cut TNS from 133.1 to 19.7 ns but left the
worst path at -224.9 ps from the first round on, since it is a port path whose delay is mostly wire and budget.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN gossamer (not signed off): 26 passed; open: slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, faults, record
   PASS  ir         static drop 1.45% (10.2 mV, VDD), sources the 15 supply pin shapes of each rail on M9
   PASS  mutants    96.667 % (29 of 30 caught); control 95 % (19 of 20)
   OPEN  slack       setup/func/SS: -0.22492 ns, core_rd1_ready to
                     u_request_path.g_partition[2].read1_valid[0]$_SDFF_PN0_/D; 667 of 17174 endpoints miss, by 19.74 ns
                     setup/func/TT: -0.029039 ns, the same path; 1 of 17174 endpoints miss
                     hold/func/SS: -0.035243 ns, core_rd1_ready to u_request_path.g_partition[0].write_size[2]$_DFF_P_/D
                     hold/func/FF: -0.034149 ns, scan_in[13] to g_context[0].u_stream_context.index[39]$_SDFF_PN0_/SI;
                     97 of 16917 endpoints miss, by 0.9513 ns
   OPEN  clocks      port_skew/func/SS/clk: 0.16507 ns (at most 0.05555),
                     g_context[3].u_stream_context.load_index[4]$_SDFF_PN0_/CLK at 0.747, mean 0.5819; 134 of 3884 over
   OPEN  electrical  slew/func/SS: 203 pins over; worst _56010_/B 0.504 ns (at most 0.32)

The worst setup path starts at ``core_rd1_ready``, whose input delay of 390 ps counts from the clock of
``g_context[3].u_stream_context.buffer_entry1[42]`` (627 ps at SS, through a context's operand clock gate), and ends
at partition 2's request copy. On the way, one ``OA211x2`` in the ready select takes 203 ps with 6.9 fF of load,
which the report does not split into cell and wire. Port skew and this path share a cause: the contexts' registers are clocked late against the port
registers' mean.

A first recorded run on the same database, at commit c297123, failed routing only because the pending row for the
seventh pass's marker was still listed ("nothing fails under the pending row gossamer:routing: remove the row"),
and gave the same figures otherwise. The row was removed (commit 7f86fa5) and the run repeated (59 minutes at -j 4, beside the late change's routing).

.. list-table::
   :header-rows: 1

   * - figure
     - seventh pass (run ``gossamer-signoff-4``, RTL before the fourth correction)
     - eighth pass
   * - setup slack, SS (func)
     - -111.6 ps (313 endpoints, TNS 8.05 ns)
     - -224.9 ps (667 endpoints, TNS 19.74 ns)
   * - setup slack, TT
     - +127.3 ps (stage extraction)
     - -29.0 ps (1 endpoint)
   * - hold slack, SS / TT / FF
     - -14.1 / -26.3 / -32.5 ps
     - -35.2 / -32.4 / -34.1 ps (97 endpoints at FF)
   * - clock-pin slew at TT
     - 106.0 ps on 2 pins
     - no pin over 60 ps
   * - port skew, SS
     - 102.6 ps (158 registers)
     - 165.1 ps (134 registers)
   * - data slew pins over, SS / TT / FF
     - 224 / 62 / 49
     - 203 / 34 / 20
   * - router markers
     - 1
     - 0
   * - cell area
     - 7,637.3 um²
     - 7,534.2 um²
   * - power, bench ``test=workload`` at TT
     - 161.6 mW
     - 161.3 mW

Not done on this database: a second repair that keeps the wires (buffers routed among kept wires did not converge
on the sixth pass, run ``gossamer-tune-1``).

Own checks
----------

``make check-own`` on the same final database (stage results, not sign-off's parasitics):

.. code-block:: text

   four_state: PASS (0 unknown outputs, 3293 clk and 360 ring_clk cycles)
   chain_check: PASS bank_group (4 chains, longest 380); PASS gossamer (32 chains, longest 485)
   scan_shift: PASS bank_group; PASS gossamer
   slvt_share: PASS bank_group, 0.33% SLVT; PASS gossamer, 21.30% SLVT
   channel_check: PASS bank_group; PASS gossamer (widest channel 12.000 um)
   skew_report: u_bank_group_0..3 -10.7, -13.8, -20.7, +5.7 ps from the top's mean at SS; +5.5, +2.7, -3.2, +19.6 at FF: PASS
   flat_timing: func slow setup: WNS -0.222 ns, TNS -19.183 ns
   flat_timing: func slow hold: WNS -0.038 ns, TNS -0.110 ns
   flat_timing: func fast hold: WNS -0.031 ns, TNS -0.922 ns
   flat_timing: shift slow hold: WNS -0.009 ns, TNS -0.011 ns
   flat_timing: shift fast hold: WNS -0.015 ns, TNS -0.177 ns
   flat_timing: fakeram_256x128 late cell derate 1.100 (239.8 ps over 218.0 ps) on 16 instances

Flat timing fails on the misses that sign-off's slack row lists. The skew check, which missed the south copies by
3 to 4 ps on the route stage's database (run ``gossamer-route-8``), passes on the final database.
