gossamer sign-off, sixth pass with Vt swaps on the routed wires
==============================================================

``signoff run signoff/gossamer.toml -j 12 --out build/signoff/gossamer --record`` on the final database of the
chain run ``make gossamer-final FLOW_CORES=12`` at commit 0c56490: the sixth pass (run ``gossamer-route-6``) with
the ``tune`` stage between the repair and the finish, which swapped 7,180 cells of the missing paths to SLVT on
the routed wires and routed nothing (run ``gossamer-tune-1``). Tune, finish and final took 9 minutes; the sign-off
run took 17 minutes at 12 jobs beside the late change's edit, and wrote the top's rows into ``runs/signoff.csv``.

.. image:: images/gossamer-tune-1.png
   :width: 600

The final database, drawn by ``LAYOUT_MARK_MASTERS='*_ASAP7_75t_SL' make gossamer-image IMAGE_STAGE=6_final``:
the 9,989 SLVT logic cells in magenta, drawn 2 um wide, across the band's pick and scheduler logic and the request
copies.

.. code-block:: text

   SIGNOFF OPEN gossamer (not signed off): 26 passed; open: slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  slack       setup/func/SS: -0.057336 ns, g_context[2].u_stream_context.endpoint[1]$_DFF_P_/QN to
                     u_request_path.g_partition[2].write_offset[3]$_DFF_P_/D; 94 of 17174 endpoints miss, by 1.899 ns
                     hold/func/FF: -0.032826 ns, g_context[3].u_stream_context.link[0]$_DFF_P_/QN to
                     g_context[3].u_stream_context.link[2]$_DFF_P_/SI; 22 of 16917 endpoints miss
   OPEN  clocks      slew/func/TT: 222.52 ps (at most 60), g_context[0].u_stream_context.color[3]$_DFF_P_/CLK; 27 of 7608
                     port_skew/func/SS/clk: 0.067457 ns (at most 0.05555); 191 of 3876 port registers over
   OPEN  electrical  slew/func/SS: 254 pins over; worst _65971_/A 0.5441 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - before the swaps (run ``gossamer-signoff-2``)
     - after
   * - setup slack, SS / TT / FF (func)
     - -199.2 ps (1,763 endpoints, TNS 131.3 ns) / +86.8 / +154.3 ps
     - -57.3 ps (94 endpoints, TNS 1.90 ns) / +93.9 / +143.9 ps
   * - hold slack, SS / TT / FF
     - -12.9 / -26.2 / -32.8 ps (22 endpoints at FF)
     - -12.9 / -26.3 / -32.8 ps (22 endpoints at FF)
   * - clock-pin slew at TT, port skew at SS
     - 222.5 ps (27 pins), 67.4 ps (191 registers)
     - 222.5 ps (27 pins), 67.5 ps (191 registers)
   * - data slew over 320 ps, SS / TT / FF
     - 285 / 78 / 84 pins
     - 254 / 92 / 89 pins
   * - IR drop, DRC, LVS, router violations
     - 1.45%, pass, pass, 0
     - 1.45%, pass, pass, 0
   * - gate-level simulation, equivalence, bench
     - 24 of 24, pass, 16 of 16
     - 24 of 24, pass, 16 of 16
   * - power (bench ``test=workload``, TT), of it leakage
     - 161.1 mW, 0.48 mW
     - 161.6 mW, 0.59 mW

The swaps took three quarters of the setup miss and nearly all of its total, and left hold, the clocks and the
wires as they were. What remains at SS runs through the wire from the pick's 36-load buffer to the south copies
and the 100 ps by which the contexts' clock arrives after the copies' (run ``gossamer-tune-1``). The stage's last
rounds gained little: round 12 swapped 25 cells for 0.1 ps, the rest of the 555 cells on the missing paths being
in SLVT already or kept for hold. The slew misses at TT and FF rose (78 to 92 and 84 to 89 pins) while those at SS
fell; the cause was not traced. The stage's own extraction agrees with sign-off on setup at SS to the
picosecond (-57.3 ps, TNS 1.88 ns):

.. code-block:: text

   route_tune: SLVT round 11, 530 cells on missing paths, 19 swapped, 16 kept for hold, setup -57.4 ps, hold -32.8 ps
   route_tune: SLVT round 12, 555 cells on missing paths, 25 swapped, 14 kept for hold, setup -57.3 ps, hold -32.8 ps
   route_tune: 7180 cells swapped to SLVT
   route_repair: slow         -57.3 ps     -1882.4 ps     -12.9 ps       -12.9 ps    254
   route_repair: typical       98.3 ps         0.0 ps     -26.3 ps       -42.1 ps     92
   route_repair: fast         149.7 ps         0.0 ps     -32.8 ps      -185.5 ps     89

The project's own checks
------------------------

``make check-own`` on this final database (14 minutes, beside the late change's routing):

.. code-block:: text

   four_state: PASS
   chain_check: PASS bank_group
   chain_check: PASS gossamer
   scan_shift: PASS bank_group
   scan_shift: PASS gossamer
   slvt_share: 51102 cells: 23310 RVT, 17803 LVT, 9989 SLVT
   slvt_share: PASS gossamer, 19.55% SLVT
   channel_check: PASS gossamer
   skew_report: u_bank_group_0 clock pin 378.0 ps + own mean 226.3 = 604.3 ps, -7.7 ps from the top's mean
   skew_report: u_bank_group_1 clock pin 375.2 ps + own mean 226.3 = 601.4 ps, -10.6 ps from the top's mean
   skew_report: u_bank_group_2 clock pin 391.3 ps + own mean 226.3 = 617.6 ps, +5.6 ps from the top's mean
   skew_report: u_bank_group_3 clock pin 398.6 ps + own mean 226.3 = 624.8 ps, +12.8 ps from the top's mean
   skew_report: PASS gossamer slow
   skew_report: u_bank_group_3 clock pin 262.7 ps + own mean 143.3 = 406.0 ps, +25.0 ps from the top's mean
   skew_report: PASS gossamer fast
   flat_timing: func slow setup: WNS -0.057 ns, TNS -1.932 ns
   flat_timing: func slow hold: WNS -0.013 ns, TNS -0.013 ns
   flat_timing: func fast setup: WNS 0.136 ns, TNS 0.000 ns
   flat_timing: func fast hold: WNS -0.033 ns, TNS -0.186 ns
   flat_timing: shift slow setup: WNS 0.486 ns, TNS 0.000 ns
   flat_timing: shift slow hold: WNS 0.018 ns, TNS 0.000 ns
   flat_timing: shift fast setup: WNS 0.726 ns, TNS 0.000 ns
   flat_timing: shift fast hold: WNS -0.008 ns, TNS -0.022 ns

Every own check passes except flat timing, which misses what sign-off misses (setup -57 ps at SS, hold -13 and
-33 ps at SS and FF) and adds -8 ps of shift hold at FF across the hierarchy. The partition copies now stand
within 30 ps of the top's registers at both corners (-10.6 to +12.8 ps at SS, +5.5 to +25.0 ps at FF), where the
route stage's database had missed by up to 6.4 ps at SS (run ``gossamer-route-6``), so the ``check-skew`` row
leaves ``signoff/pending``. The chain check notes that the flow wrote no ``scan_chains.txt`` for the top, so its
comparison with the flow's own chain list was skipped; the chains were traced in the netlist and shifted in
simulation.

Views of the base revision
--------------------------

``make views REVISIONS=base`` from this database and this sign-off run (commit ce61148, 8 minutes) wrote 25 files
and their ``MANIFEST`` into ``build/views/base`` and passed its checks: both pin orders equal to the committed ones
in ``handoff/``, each mode's SDC written on the final database and read back with the netlist alone, the top's
Liberty written one corner a session, and the trace comparison's report from ``make trace`` at the same commit
(12 of 12 runs equal). Its first run failed on the top's pin order, which had been committed from an earlier pass;
the order was written again from this database (commit cdcc078).

.. code-block:: text

   bank_group.gds               28516744
   bank_group.lef                 171004
   bank_group.pins                 60166
   bank_group.v                  2212890
   bank_group_FF.spef           33054607
   bank_group_SS.spef           33054607
   bank_group_TT.spef           33054607
   bank_group_fast.lib            800891
   bank_group_func.sdc            427798
   bank_group_shift.sdc           426890
   bank_group_slow.lib            802478
   bank_group_typical.lib         801453
   gossamer.gds                137702220
   gossamer.lef                   112470
   gossamer.pins                   44588
   gossamer.v                    7627851
   gossamer_FF.spef            136777531
   gossamer_SS.spef            136777531
   gossamer_TT.spef            136777531
   gossamer_fast.lib              600506
   gossamer_func.sdc              319992
   gossamer_shift.sdc             312831
   gossamer_slow.lib              602317
   gossamer_typical.lib           601043
   trace_compare.txt                4499
