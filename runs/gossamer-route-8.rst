gossamer eighth pass: the fourth correction, routed
===================================================

The chain ``make -f flow/flow.mk gossamer-final FLOW_CORES=12`` at commit 2e67af7, from an empty build folder:
the partition rebuilt (its stages' inputs unchanged since commit e3f1257) and the top synthesized and laid out on
the RTL with the fourth correction (bank hold, ingress release, ring reset; the plan, section RTL freeze). The
flow is the seventh pass's (local clock buffers, run ``gossamer-route-7``). The chain was stopped after its route
stage, because the repair stage (about 2.5 hours) could not end within the session. The route stage's database
was then finished in the scratch variant ``unrepaired`` (``make -f flow/flow.mk gossamer-route-trial``, commit
2a9e445; its final-report steps were run again by hand after it stopped on the missing ``5_route.sdc``, which
commit a6d677b keeps) and judged by ``signoff run signoff/gossamer.toml -j 8 -D
results=build/flow/gossamer/results/asap7/gossamer/unrepaired --out build/signoff/trial-route8``, without
``--record``. The commits after 2e67af7 up to this record change no RTL, constraint or stage input, only
``flow/flow.mk`` outside the chain's stages.

.. image:: images/gossamer-route-8.png
   :width: 600

The routed top (``5_route.odb``), drawn by ``make -f flow/flow.mk gossamer-image IMAGE_STAGE=5_route``.

Stages
------

The partition's stages found their inputs unchanged and took 30 minutes from an empty folder; a full sign-off
run of it without ``--record`` passed with the figures of run ``bank_group-signoff-4`` (setup +51.1 ps, hold
+20.5 ps, 14,983 cells). The top, from 21:47:

.. code-block:: text

   synthesis           42,518 cells (seventh pass: 43,207 with the kept select modules)
   placement           worst slack max 64.89 after the placement repair
   clock tree          clock_leaf_buffers: 80 buffers for 150 clk registers more than 20 um from their driver
                       [INFO RSZ-0032] Inserted 1348 hold buffers.
                       worst slack max 1.57, worst slack min 10.00
   global route        grt_repair: before: worst slack max -247.604, slew violators 1339
                       grt_repair: after:  worst slack max -209.906, worst slack min -92.777, slew violators 106
                       [INFO GRT-0018] Total wirelength: 991170 um
   detailed route      39754 13082 11913 2203 726 242 80 29 26 4 3 3 1 1 1 1 0
                       [INFO DRT-0267] cpu time = 15:30:07, elapsed time = 01:35:25, peak = 27207.84 (MB)

The clock tree took 13 minutes, the global route with the flow's slew repair 24, and the detailed route ended
clean after 17 passes in 97 minutes at 12 threads (seventh pass: 15 passes, 103 minutes).

Sign-off trial on the route stage's database
--------------------------------------------

The trial took 31 minutes (00:27 to 00:58, 8 jobs), DRC most of it:

.. code-block:: text

   SIGNOFF FAIL gossamer (not signed off): 25 passed; failed: routing, record; open: slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, faults
   PASS  drc          3 of 3 items passed, 1840 s
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  routing      fail pending/*: nothing fails under the pending row gossamer:routing: remove the row
   OPEN  slack        fail setup/func/SS: -0.22364 ns (at least 0), core_rd1_ready to
                      u_request_path.g_partition[2].read1_valid[0]$_SDFF_PN0_/D; 1899 of 17174 endpoints miss
   OPEN  clocks       fail port_skew/func/SS/clk: 0.14977 ns (at most 0.05555),
                      g_context[3].u_stream_context.load_index[4]$_SDFF_PN0_/CLK at 0.7033, mean 0.5536
   OPEN  electrical   fail slew/func/SS: 666 pins over; worst _56400_/B 0.4577 ns (at most 0.32)
   FAIL  record       fail setup_slack_ns: -0.22364, recorded as -0.11155 (within 0.0222)

Routing fails only because the pending row for the seventh pass's marker has nothing to match here; the row stays
for the final database, since the repair stage routes the whole top again. The record check compares with the
seventh pass's recorded sign-off, which came after its repair. Clock-pin slew has no miss.


.. list-table::
   :header-rows: 1

   * - routed, before the repair stage
     - seventh pass (run ``gossamer-route-7``, the stage's own extraction)
     - eighth pass (sign-off trial)
   * - setup at SS, WNS / TNS
     - -281.8 ps / 237.7 ns
     - -223.6 ps / 219.9 ns (1,899 endpoints)
   * - setup at TT
     - +44.6 ps
     - -53.7 ps (22 endpoints)
   * - hold at SS, TT, FF
     - -24.1, -40.9, -49.3 ps
     - -44.4, -45.7, -73.8 ps
   * - data slew pins at SS, TT, FF
     - 657, 90, 68
     - 666, 127, 124
   * - port skew at SS
     - not measured
     - 149.8 ps on 117 of 3,884 registers
   * - markers after detailed route
     - 0 (15 passes)
     - 0 (17 passes)

The worst setup path at SS now starts at the port ``core_rd1_ready`` (input delay 0.39 ns after the port
registers' mean clock) and runs through the read pick's ready select and a 38-load buffer into partition 2's
request copy ``read1_valid[0]``; at TT the same port into a context's ``bank_select``. The worst hold paths are
the scan input ``scan_in[13]`` into context 0's ``index[39]/SI`` at SS and TT, and ``core_start_ctx[0]`` into
context 3's ``load_index[4]`` at FF. The port skew is led by ``g_context[3].u_stream_context.load_index[4]``,
clocked at 703.3 ps against a mean of 553.6 ps at SS. These are the figures before the repair stage, so they are
compared with the seventh pass's before its repair, not with its sign-off.

Flat timing
-----------

``make check-own CHECK_VARIANT=unrepaired`` on the same database (the four-state simulation knows only the
variants base and eco, and stopped as unable to run):

.. code-block:: text

   chain_check: PASS gossamer
   scan_shift: PASS gossamer_unrepaired
   slvt_share: PASS gossamer, 4.26% SLVT
   channel_check: PASS gossamer
   skew_report: MISS u_bank_group_2 registers are clocked -33.2 ps from the top's mean arrival, more than 30 ps
   skew_report: MISS u_bank_group_3 registers are clocked -34.0 ps from the top's mean arrival, more than 30 ps
   skew_report: PASS gossamer fast
   flat_timing: func slow setup: WNS -0.216 ns, TNS -218.565 ns
   flat_timing: func slow hold: WNS -0.053 ns, TNS -0.095 ns
   flat_timing: func fast hold: WNS -0.075 ns, TNS -1.567 ns
   flat_timing: shift slow hold: WNS -0.029 ns, TNS -0.038 ns
   flat_timing: shift fast hold: WNS -0.058 ns, TNS -1.116 ns

The south copies' clock sits 33 to 34 ps before the top's mean at SS on these wires, just over the 30 ps of the
project's skew check. In shift mode the flat check first stopped as unable to run, because shift mode times no
path from the macros' outputs; it now measures the derates in func mode only and says so in shift mode.

The flat check derates the partition's banks by 10% itself since commit 06fa4b8 and reports the derate that sta
applied to each macro's clock-to-output arc (commit 95b1838):

.. code-block:: text

   flat_timing: fakeram_256x128 late cell derate 1.100 (239.8 ps over 218.0 ps) on 16 instances (u_bank_group_0/u_east_bank0.u_macro)
   flat_timing: fakeram7_64x256 late cell derate 1.100 (239.8 ps over 218.0 ps) on 1 instances (u_desc_store.u_sram.u_macro)
   flat_timing: fakeregfile_64x64 late cell derate 1.100 (239.8 ps over 218.0 ps) on 2 instances (u_fabric_port.u_egress_queue.u_macro)

With ``tests/faults/flat_bank_derate.sdc``, which puts the banks back on the global 5% as before the change, the
banks read ``late cell derate 1.050 (228.9 ps over 218.0 ps)`` and the check fails. The first form of the measure
took the arc's delay from OpenSTA's timing-edge query, which returned unusable values for the banks inside the
partition's hierarchy (2.2e30), and was replaced before this record. The worst setup path at SS does not pass a
bank, so WNS reads the same with and without the banks' 10% (-0.216 ns).

Not done
--------

The repair, tune, finish and final stages of this pass, its sign-off with ``--record``, the own checks on its final
database, the views, and the late change on it. The route trial's worst paths were read, not mended.
