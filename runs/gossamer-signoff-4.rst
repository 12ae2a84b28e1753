gossamer sign-off, seventh pass (local clock buffers)
====================================================

The chain ``make gossamer-final FLOW_CORES=12`` at commit 976341d (the flow of commit 7f4b680), from the repair
stage on, on the seventh pass's routed database (run ``gossamer-route-7``): repair on the routed wires with a
full reroute, the SLVT swaps of the tune stage, finish and final. Then
``signoff run signoff/gossamer.toml -j 6 --out build/signoff/gossamer --record`` on its final database, beside the
late change's routing (44 minutes), which wrote the top's rows into ``runs/signoff.csv``.

.. image:: images/gossamer-signoff-4.png
   :width: 600

The final database, drawn by ``make -f flow/flow.mk gossamer-image IMAGE_STAGE=6_final``.

Repair, tune, finish
--------------------

The repair stage ran from 00:38 to 03:13 (2 h 35 min; its full detailed route 1 h 13 min in 21 passes, peak
30.8 GB). It repaired slew (431 buffers in 584 nets), setup (1,355 cells resized, 1,084 of them to another Vt;
-277.0 to -75.4 ps on its own estimate) and hold (218 buffers, to +10.0 ps), then routed the whole top again.
The tune stage (16 minutes) swapped 7,969 cells of the missing paths to SLVT on the rerouted wires and routed
nothing; finish and final took 4.5 minutes. The stages' own extraction, one corner at a time:

.. code-block:: text

   route_repair: 822 cells added, 403 resized, 1026 swapped to another Vt, 0 removed
   route_repair: after
   route_repair: corner      setup WNS      setup TNS     hold WNS       hold TNS   slew
   route_repair: slow        -228.9 ps   -174684.0 ps     -14.1 ps       -27.4 ps    284
   route_repair: typical       66.4 ps         0.0 ps     -26.3 ps       -67.4 ps     76
   route_repair: fast         173.3 ps         0.0 ps     -32.5 ps      -158.2 ps     47
   route_tune: SLVT round 4, 2939 cells on missing paths, 178 swapped, 143 kept for hold, setup -111.2 ps, hold -32.5 ps
   route_tune: SLVT round 12, 1469 cells on missing paths, 30 swapped, 67 kept for hold, setup -111.6 ps, hold -32.5 ps
   route_tune: 7969 cells swapped to SLVT
   route_repair: tune_after
   route_repair: slow        -111.6 ps     -8048.1 ps     -14.4 ps       -27.7 ps    224
   route_repair: typical      127.3 ps         0.0 ps     -26.3 ps       -67.6 ps     62
   route_repair: fast         190.8 ps         0.0 ps     -32.5 ps      -158.3 ps     49

The full reroute ended with one marker, which it kept from its seventeenth pass to its twenty-first:

.. code-block:: text

   markers after each pass: 38776 12630 11778 1948 821 265 134 91 65 61 43 29 29 3 3 3 1 1 1 1 1
   violation type: Metal Spacing
       srcs: net:_16561_ net:VSS
       bbox = (141.9450, 223.0030) - (141.9480, 223.0370) on Layer M3

A finish stage that gave the nets in the last route's markers new global routes and routed them again
(``route_reguide_rounds``) was tried on this database and stopped in the router's first pass, 9 um from the
marker, on a pin without an access point:

.. code-block:: text

   route_finish: 1 markers, 1 signal nets in them, in 5_4_repair_drc.rpt
   route_reguide: round 1, 1 nets in markers routed globally again
   [ERROR DRT-1231] Pin _36863_/A does not have access point

The late change's routing (``route_changed_nets``) meets the same error on the same pin, drops that pin's net and
routes on (run ``gossamer-eco-2``), so a second finish stage routed the marked net with ``route_changed_nets``
after its new global route (14 threads, 04:56 to 05:28). It met DRT-1231 twice, on ``_36863_/A`` and on
``u_return_path.u_slot1.g_stage[0].tag_q[3]$_DFF_P_/SE``, dropped both pins' nets and routed them again, and then
kept eight markers: the first marker, unchanged, and seven shorts of ``net12645``, the net of ``_36863_/A``, on M2
and M3 within 10 um of that pin, one of them against the clock net ``clknet_leaf_80_clk_regs``:

.. code-block:: text

   route_finish: 1 markers in 5_4_repair_drc.rpt
   [ERROR DRT-1231] Pin _36863_/A does not have access point
   route_changed: wires of 1 nets without pin access dropped: net12645
   [ERROR DRT-1231] Pin u_return_path.u_slot1.g_stage\[0\].tag_q\[3\]$_DFF_P_/SE does not have access point
   route_changed: wires of 1 nets without pin access dropped: net16406
   markers after each pass: 80 8 8 8
   violation type: Short
       srcs: net:net12645 net:clknet_leaf_80_clk_regs
       bbox = (147.5930, 218.6460) - (147.6390, 218.6640) on Layer M2

A second round would have dropped and rerouted that clock net, which the clock tree's freeze forbids, so the run
was stopped before it; neither attempt was committed, and the chain's final database is the one that the finish
stage as committed wrote (run at 03:44). ``_36863_`` was a ``NOR3x2_ASAP7_75t_R`` in the repair stage's database,
whose full route reached its pin A, and the tune stage swapped it to ``NOR3x2_ASAP7_75t_SL``, whose pin shapes are
the same in the kit's LEF files. Why the router finds no access point for it afterwards was not traced; the reading
so far is that some pins lose their access points after the Vt swaps, and a net that must reach them is routed
again only into shorts. Not tried: swapping such cells back to their earlier Vt, or moving them by a site, before
routing.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL gossamer (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  routing     rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and _16561_ at 141.947 223.020 um
   OPEN  slack       setup/func/SS: -0.11155 ns, g_context[0].u_stream_context.endpoint[1]$_DFF_P_/QN to
                     u_request_path.g_partition[2].write_offset[3]$_DFF_P_/D; 313 of 17174 endpoints miss, by 8.049 ns
                     hold/func/SS: -0.014065 ns, scan_in[9] to u_request_path.g_partition[3].write_data[3]$_DFF_P_/SI
                     hold/func/TT: -0.026256 ns, g_context[2].u_stream_context.link[2]$_DFF_P_/QN to
                     g_context[2].u_stream_context.link[3]$_DFF_P_/SI; 5 of 16917 endpoints miss
                     hold/func/FF: -0.032494 ns, the same path; 15 of 16917 endpoints miss, by 0.1556 ns
   OPEN  clocks      slew/func/TT: 106.03 ps (at most 60), g_context[4].u_stream_context.element_type[2]$_DFF_P_/CLK;
                     2 of 7608 pins over
                     port_skew/func/SS/clk: 0.10258 ns (at most 0.05555), g_context[0].u_stream_context.endpoint[1]$_DFF_P_/CLK
                     at 0.67, mean 0.5674; 158 of 3876 port registers over
   OPEN  electrical  slew/func/SS: 224 pins over; worst _45914_/Y 0.5126 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass (run ``gossamer-signoff-3``)
     - seventh pass
   * - setup slack, SS (func)
     - -57.3 ps (94 endpoints, TNS 1.90 ns)
     - -111.6 ps (313 endpoints, TNS 8.05 ns)
   * - hold slack, SS / TT / FF
     - -12.9 / -26.3 / -32.8 ps (22 endpoints at FF)
     - -14.1 / -26.3 / -32.5 ps (15 endpoints at FF)
   * - clock-pin slew at TT
     - 222.5 ps (27 of 7,608 pins)
     - 106.0 ps (2 of 7,608 pins)
   * - port skew at SS
     - 67.5 ps (191 registers)
     - 102.6 ps (158 registers)
   * - data slew over 320 ps, SS / TT / FF
     - 254 / 92 / 89 pins
     - 224 / 62 / 49 pins
   * - router markers, DRC, LVS, IR drop (VDD)
     - 0, pass, pass, 1.45%
     - 1, pass, pass, 1.45%
   * - gate-level simulation, equivalence, bench, mutants
     - 24 of 24, pass, 16 of 16, pass
     - 24 of 24, pass, 16 of 16, pass
   * - power (bench ``test=workload``, TT)
     - 161.6 mW
     - 161.6 mW
   * - cell area
     - 7,613.5 um2
     - 7,637.3 um2

The local clock buffers took the clock-pin slew from 222.5 to 106.0 ps and from 27 pins to 2, and the data slew
misses fell at every corner; the clock-pin slew is still over its limit on two pins. Setup at SS lost 54 ps
against the sixth pass, on the same path (a context's ``endpoint[1]`` register into partition 2's request copy),
and the port skew rose from 67.5 to 102.6 ps with that same register at its head, clocked 103 ps after the port
registers' mean. That register hangs alone on the local buffer ``clk_leafbuf17299`` (``BUFx12f_ASAP7_75t_L``,
read on the final database), while the path's endpoint sits on the tree's leaf ``clkbuf_leaf_80_clk_regs``. The
local buffers add a stage to the far registers' clock after the tree was balanced, so those registers launch later;
the sixth pass's clock arrival at the same register was not measured, so the 54 ps are not split between this and
the route. Hold stands where it stood.

The project's own checks
------------------------

``make check-own`` on this final database (18 minutes, beside the late change's routing):

.. code-block:: text

   four_state: PASS
   chain_check: PASS bank_group
   chain_check: PASS gossamer
   scan_shift: PASS bank_group
   scan_shift: PASS gossamer
   slvt_share: 51181 cells: 23170 RVT, 17421 LVT, 10590 SLVT
   slvt_share: PASS gossamer, 20.69% SLVT
   channel_check: PASS gossamer
   skew_report: u_bank_group_0 clock pin 394.4 ps + own mean 226.3 = 620.7 ps, +9.7 ps from the top's mean
   skew_report: u_bank_group_2 clock pin 371.2 ps + own mean 226.3 = 597.4 ps, -13.6 ps from the top's mean
   skew_report: PASS gossamer slow
   skew_report: u_bank_group_0 clock pin 258.6 ps + own mean 143.3 = 401.9 ps, +21.5 ps from the top's mean
   skew_report: PASS gossamer fast
   flat_timing: func slow setup: WNS -0.112 ns, TNS -8.045 ns
   flat_timing: func slow hold: WNS -0.013 ns, TNS -0.025 ns
   flat_timing: func fast setup: WNS 0.182 ns, TNS 0.000 ns
   flat_timing: func fast hold: WNS -0.032 ns, TNS -0.152 ns
   flat_timing: shift slow setup: WNS 0.510 ns, TNS 0.000 ns
   flat_timing: shift slow hold: WNS -0.002 ns, TNS -0.002 ns
   flat_timing: shift fast setup: WNS 0.744 ns, TNS 0.000 ns
   flat_timing: shift fast hold: WNS 0.002 ns, TNS 0.000 ns

Every own check passes except flat timing, which misses what sign-off misses (setup -112 ps at SS, hold -13 and
-32 ps at SS and FF) and adds -2 ps of shift hold at SS across the hierarchy (the sixth pass: -8 ps at FF). The
partition copies stand within 30 ps of the top's registers at both corners (-13.6 to +9.7 ps at SS, +1.9 to
+21.5 ps at FF). Flat timing notes 1,469 drivers without parasitics, as earlier passes did (1,397 on the second).

Views of the base revision
--------------------------

``make trace`` (12 of 12 runs equal cycle for cycle) and then ``make views REVISIONS=base`` from this database and
this sign-off run (10 minutes, 05:28 to 05:38) wrote 25 files and their ``MANIFEST`` into ``build/views/base`` and
passed every check of the target: both pin orders equal to the committed ones in ``handoff/``, each mode's SDC
written on the final database and read back with the netlist alone, the top's Liberty written one corner a
session. The ``MANIFEST`` names commit 2230227 with uncommitted changes; the only change then open was to
``doc/integration.rst``. An earlier start the same session failed because the trace comparison's report was
missing from the build folder, as the target requires:

.. code-block:: text

   views: base: missing or empty build/tb/trace/report.txt
   views: base: FAIL, nothing written (1 missing)
   ...
   views: base: PASS, 25 files and MANIFEST in build/views/base

   gossamer.gds                137464750
   gossamer.lef                   112470
   gossamer.pins                   44588
   gossamer.v                    7634606
   gossamer_SS.spef            136219808
   gossamer_func.sdc              307700
   gossamer_shift.sdc             307763
   gossamer_slow.lib              602336
   gossamer_typical.lib           601026
   gossamer_fast.lib              600495
   bank_group.gds               28516744
   bank_group.lef                 171004
   bank_group_slow.lib            802478
   trace_compare.txt                4499
