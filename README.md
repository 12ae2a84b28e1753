# Gossamer-SAR

Gossamer-SAR is the stream address router of one processing element of a wafer-scale dataflow processor. It walks
four-dimensional address patterns (descriptors) for six concurrent stream contexts and moves one element per grant
between the element's 64 KiB local memory and the compute core (north edge) or the wavelet fabric (west edge). Each
cycle it grants up to two reads and one write against a 16-bank scoreboard. You program it over a register ring
(south edge). The memory is sixteen 256x128 SRAM banks in four `bank_group` partitions, hardened once and placed four
times. The top level `gossamer` holds the router's own logic, the 64x256 descriptor store and the two 64x64 fabric
queues. The design is implemented in the ASAP7 PDK with OpenROAD-flow-scripts at 900 MHz (1.111 ns, SS corner).

![gossamer final, seventh pass](runs/images/gossamer-signoff-4.png)

*The top's seventh pass, final database: the router's own logic in the north band, the request copies (dark
blue) in its south part, and the four partitions in a 2 x 2 array below it (run record `runs/gossamer-signoff-4.rst`,
chain run at commit 976341d).*

## Targets and results

The design is not signed off, in either revision. Only the partition `bank_group` is: it passes a full `signoff`
run with `--record` (SIGNOFF PASS, `runs/bank_group-signoff-4.rst`, commit e3f1257; a full run without
`--record` at commit 9622ec6, on the partition rebuilt from an empty build folder at commit 769c64b, passed again
with the same figures). Four corrections were made to the RTL after its freeze at commit d85ccd1, each for faults found on it:
the request registers per partition (b567a79), the scheduler pointers (0b68700, d4a95a8), the partition's bank
check (bf080e5), and at the top the bank hold, the ingress release and the ring reset (cf70027, efb7756, a04dace).
The plan, section RTL freeze, describes them. The fourth changes only the top, so every layout figure of the top
below comes from RTL before it, except the eighth pass's. That pass, on the corrected RTL from an empty build
folder (chain at commit 2e67af7), reached the route stage with no marker, and its route database was judged by a
sign-off trial without `--record` before the repair stage (`runs/gossamer-route-8.rst`); its repair, final
database and recorded sign-off have not run.

The top's latest full sign-off run is that of the seventh layout pass (`runs/gossamer-signoff-4.rst`, chain run at
commit 976341d): SIGNOFF FAIL, 25 checks pass, among them DRC, LVS, IR drop (1.45%), equivalence, gate-level
simulation (24 of 24), mutants and the bench. Routing fails on one metal-spacing marker on M3 that the repair
stage's full reroute kept for its last five passes; two attempts to route it away in the finish stage stopped on
pins without an access point and were not committed. Slack (setup -111.6 ps at SS on 313 endpoints, TNS 8.05 ns;
hold -32.5 ps at FF), clocks (clock-pin slew 106.0 ps at TT on 2 pins; port skew 102.6 ps at SS) and data slew
(224 pins at SS) are open. The seventh pass hangs the 184 `clk` registers that stood more than 20 um from their
leaf buffers on 81 local buffers (`flow/scripts/clock_leaf_buffers.tcl`, `runs/gossamer-clock-trial-1.rst`): that
took the clock-pin slew from 222.5 ps on 27 pins to 106.0 ps on 2, and the data slew misses fell at every corner,
but setup at SS lost 54 ps and the port skew rose by 35 ps against the sixth pass, whose sign-off
(`runs/gossamer-signoff-3.rst`, chain run at commit 0c56490: SIGNOFF OPEN, 26 pass, setup -57.3 ps, no marker)
remains the best on those two figures. The local buffers come after the tree is balanced and clock the descriptor
registers late, which the worst setup path and the port skew both start from. The project's own checks pass on
the seventh pass's final database except flat timing, which shows the same misses. Feeding the local buffers from above their leaves instead lost 19 ps of setup at global route and was not
adopted (`runs/gossamer-clock-trial-2.rst`). The ECO revision has no routed database: on the seventh pass its edit
stands (74 cells added, 0 moved, the flag on an existing leaf and chain), and its window route, let run to its
end, stopped on pins without access point of kept nets, settled at 14,946 markers after a retry in the same
session, and failed in its marker round (`runs/gossamer-eco-3.rst`); on the sixth pass it did not converge
(`runs/gossamer-eco-1.rst`). The figures of the
second pass (RTL of d85ccd1) are kept in the table where no newer one exists, and say so. Each figure names the run that made it; `signoff/pending` lists every known miss.

| target | specification | measured | run |
|---|---|---|---|
| sustained accesses per 1,000 cycles | at least 2,600 | 2,841 | bench run `test=workload` in the partition's full sign-off, commit 4b15d15 (`runs/bank_group-signoff-3.rst`) |
| peak accesses per 1,000 cycles | 3,000 | 3,000 | bench run `test=peak`, same run (commit 4b15d15) |
| grant to operand data, no contention | at most 7 cycles | 6 | bench run `test=latency`, same run (commit 4b15d15) |
| longest wait of a ready context | read 17 picks, write 29 picks (the specification, Scheduling) | read 2, write 5 (`read_rotation`, `write_rotation`); two read walks a port share 12/12/13/11 of 24 operands (`read_share`) | bench run `test=latency`, `make bench` at commit d4a95a8 |
| mutants caught | 85% of 30, 70% of 20 in control | top 96.7% (29 of 30) and 95.0% (19 of 20), commit 3e98d14; partition 93.3% and 100% (commit 4b15d15) | `signoff --only lock,design,bench,mutants`; the partition's full sign-off |
| line and branch coverage of the bench | at least 90% each | top 100% lines, 99.6% branches (commit d4a95a8); partition 100% and 100% (commit 4b15d15) | `signoff --only coverage`; the partition's full sign-off |
| restructured loop against the first verified loop | equal port traces | 12 of 12 runs equal | `make trace`, commit 93b3256 |
| CI from a fresh clone, empty HOME | every step passes | 10 of 10 at 0fdf72a (12 min 26 s at 14 cores), at a44581b (12 min 41 s at 14 cores), at f54381a (15 min 23 s at 8 cores, beside a netlist-edit trial) and at 958310f (18 min 52 s at 3 cores, beside the eighth pass's layout run); 10 of 10 at 22093e6 (11 min 5 s at 14 cores) and at 5821e89 (16 min at 4 cores, beside the late change's routing); at c5fdada (13 min 40 s at 14 cores), at b235bd1 (14 min 5 s at 12 cores) and at 2230227 (15 min 11 s at 8 cores, beside a timing probe); at 51da5e0 (16 min 1 s at 4 cores) and at c259a24 (17 min 15 s at 3 cores), both beside a layout run; at 5c9bf7f (11 min 54 s at 12 cores), at bc90bd6 (16 min 22 s at 3 cores, beside the late change's routing), at 0221280 (10 min 45 s at 12 cores), at 20a9599 (13 min 13 s at 4 cores, beside the late change's routing) and at 84fb5b2 (8 min 4 s at 6 cores, beside a layout run), at 618a656 (10 min 27 s at 12 cores), at e0d07f7 (14 min 36 s at 4 cores) and at 2c6f973 (10 min 36 s at 6 cores), both beside a layout run; earlier 10 of 10 at bea97df, 47806f0, f3410b8, 4b15d15, 8c68da4, 25e7397, 995a964 and e24e170 | `.ci/run` at those commits |
| partition sign-off, every check, mode and corner | SIGNOFF PASS | PASS: setup +51.1 ps, hold +20.5 ps | `runs/bank_group-signoff-4.rst`, commit e3f1257, `--record` (the same figures as `runs/bank_group-signoff-3.rst`, commit 4b15d15) |
| partition static IR drop | at most 1% | 0.30% fed at the top's new via stacks | same run |
| partition cells | at most 66,000 synthesized (1.5 x 44,000) | 14,983 | same run |
| partition outline | 146.232 x 97.470 um (goal, at most 14,254 um²) | 14,253 um² | same run |
| top cells | at most 48,000 synthesized (1.5 x 32,000) | 43,207 with the kept select modules | synthesis of the fifth pass, commit e3f1257 (`runs/gossamer-route-5.rst`) |
| top's placed timing at SS, before the clock tree | WNS no worse than -56 ps | +67.7 ps after placement repair | fifth pass, `runs/gossamer-route-5.rst`, chain run at commit e3f1257 |
| top after the clock tree, placement parasitics | setup and hold not negative | setup +0.97 ps, hold +10.01 ps (1,375 hold buffers) | same run |
| partition copies against the top's registers (own skew check) | within 30 ps at SS and FF | -19.4 to -15.1 ps at SS, -2.9 to +0.7 ps at FF, on the clock-tree database (placement parasitics) | `scripts/skew_report.sh gossamer --odb` (check of commit f3410b8) on the same run's clock-tree database |
| top global route | no overflow | 0 after 30 iterations, 994,091 um | same run |
| top detailed route | no marker | seventh pass, the repair stage's full reroute: 1 after 21 passes (1 h 13 min, 12 threads), `runs/gossamer-signoff-4.rst`; seventh pass (local clock buffers, chain at commit 7f4b680): 0 after 15 passes (103 min, 12 threads), `runs/gossamer-route-7.rst`; sixth pass: 0 after 17 passes (77 min, 12 threads); fifth pass: 4 after 20 passes, two at the `ring_clk` pin | `runs/gossamer-route-6.rst` (flow of commit 89ec0c9); `runs/gossamer-route-5.rst` |
| top setup on the global routes, SS | not negative | fifth pass: -245.2 ps after slew repair, on the pick into the south request copies; south copies halfway: -169.6 ps (trial `mid`), -208.7 ps (chain run of merge commit 98b731b) | `runs/gossamer-route-5.rst`, commit e3f1257 and 98b731b |
| top on its extracted wires before the repair | setup and hold not negative | sixth pass: setup -264.6 ps at SS (1,888 endpoints), +35.1 at TT, +120.0 at FF; hold -18.1, -34.8 and -46.4 ps; fifth pass: setup -342.8 ps at SS | `runs/gossamer-route-6.rst`; `runs/gossamer-route-5.rst` |
| top clock-pin slew on the global routes, worst corner | at most 60 ps (sign-off reads TT) | seventh pass with local clock buffers: 40.7 ps, no pin over 60 ps; the same tree without them: 247.7 ps, 40 pins over | `runs/gossamer-clock-trial-1.rst`, commits 1c89f83 and 7f4b680 |
| top static IR drop | at most 2% | 1.45% (10.2 mV) on the sixth pass's routed database | sign-off trial in `runs/gossamer-route-6.rst` (flow of commit 89ec0c9) |
| late change on the clock-tree database | at most 300 cells added or moved, setup met | sixth pass, edit of commit e211554: 74 added, 0 moved, equivalent to the ECO RTL; the change's paths +20.3 ps at SS (placement parasitics), 9.7 ps under the 30 ps set aside for routing (63 cells and +13.7 ps with the earlier edit, which was not equivalent) | `make gossamer-eco-trial`, `runs/gossamer-eco-trial-3.rst`, `runs/gossamer-route-6.rst` |
| late change on the eighth pass's clock-tree database, with the hold clear | at most 300 cells added or moved, setup met | 110 added, 0 moved (32 base gates replaced), equivalent to the ECO RTL; the change's paths -39.0 ps at SS on placement parasitics (top WNS -45.1 against -44.0 ps before the change) | `make gossamer-eco-trial` at commit 2908e05, `runs/gossamer-eco-trial-4.rst` |
| late change on the seventh pass's clock-tree database | at most 300 cells added or moved, setup met | 74 added, 0 moved; the change's paths +6.1 ps at SS on placement parasitics (30 ps set aside for routing not met); the pop path -12.2 ps (-8.7 ps before the change) | `make gossamer-eco-trial` at commit 7f4b680, `runs/gossamer-clock-trial-1.rst` |
| scan chain length | at most 500 flops | partition 380 (4 chains), top 484 (16 chains, fifth pass placement) | `make bank_group-check` (commit 221b38d); `make gossamer-check` on the fifth pass's placement, 8 of 8 items, commit f3410b8 |
| hand-off views, base revision | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, pin order, trace report, each check passing | 25 files and MANIFEST, every check passes, from the seventh pass's final database (as before from the sixth, at commit ce61148) | `make views REVISIONS=base` at commit 2230227, `runs/gossamer-signoff-4.rst`; `runs/gossamer-signoff-3.rst` |
| channels between partitions | at most 12 um | 11.98 and 12.00 um | `make gossamer-check` on the fifth pass's placement, commit f3410b8 |
| four-state simulation | no control output unknown after reset | 0 unknown outputs | `scripts/four_state_sim.sh`, RTL of commit d4a95a8 |
| top sign-off trial, eighth pass route database before repair (fourth correction) | SIGNOFF PASS | not signed off: 25 checks pass (DRC, LVS, IR, gatesim 24 of 24, equivalence, bench); setup -223.6 ps at SS (1,899 endpoints, TNS 219.9 ns), -53.7 ps at TT; hold -44.4 / -45.7 / -73.8 ps at SS / TT / FF; port skew 149.8 ps at SS; slew 666 / 127 / 124 pins; 0 routing markers | `signoff run` without `--record` on the variant `unrepaired`, `runs/gossamer-route-8.rst` (chain at commit 2e67af7) |
| flat timing's macro derates | banks and top macros at 1.10 (the specification's typical-only derate) | 1.100 for `fakeram_256x128`, `fakeram7_64x256` and `fakeregfile_64x64`; 1.050 with the banks' old 5%, which fails | `make check-own CHECK_VARIANT=unrepaired` with the flat check of commit 95b1838 (func mode; shift mode as of cb09a93), `runs/gossamer-route-8.rst` |
| top sign-off, seventh pass final database (local clock buffers, repair, SLVT swaps) | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass (DRC, LVS, IR 1.45%, gatesim 24 of 24, equivalence, bench, mutants); routing fails on 1 marker (metal spacing on M3, `_16561_` against VSS); slack (setup -111.6 ps at SS on 313 endpoints, TNS 8.05 ns; hold -14.1 / -26.3 / -32.5 ps at SS / TT / FF), clocks (clock-pin slew 106.0 ps at TT on 2 pins, port skew 102.6 ps at SS on 158 registers) and data slew (224 / 62 / 49 pins at SS / TT / FF) open | `signoff run --record`, `runs/gossamer-signoff-4.rst` (chain run at commit 976341d) |
| top's own checks, seventh pass final database | every check passes | four-state, chains, scan shift (both levels), SLVT 20.69%, channels and skew (copies -13.6 to +9.7 ps at SS, +1.9 to +21.5 ps at FF) pass; flat timing fails: func setup -112 ps and hold -13 ps at SS, hold -32 ps at FF, shift hold -2 ps at SS | `make check-own`, `runs/gossamer-signoff-4.rst` |
| late change on the routed seventh pass | at most 300 cells added or moved; SIGNOFF PASS | edit: 74 cells added, 0 moved, 132 nets touched, flag on an existing `clk` leaf and in chain 2 (484 flops); window route of 17,617 nets: stops on pins without access point of kept nets, 14,946 markers after a retry, stage failed in its marker round; no database | ECO stage at commits 14e49cc, e16b22f and 22093e6, `runs/gossamer-eco-3.rst`; `runs/gossamer-eco-2.rst` |
| top sign-off, sixth pass final database with the SLVT swaps | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass (DRC, LVS, IR 1.45%, gatesim 24 of 24, equivalence, bench, routing); slack (setup -57.3 ps at SS on 94 endpoints, TNS 1.90 ns, +93.9 ps at TT; hold -32.8 ps at FF), clocks (clock-pin slew 222.5 ps at TT, port skew 67.5 ps at SS) and data slew (254 pins at SS) open | `signoff run --record`, `runs/gossamer-signoff-3.rst` (chain run at commit 0c56490) |
| top sign-off, sixth pass final database before the swaps | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; slack (setup -199.2 ps at SS, 1,763 endpoints; hold -32.8 ps at FF), clocks and data slew (285 pins at SS) open | `signoff run --record`, `runs/gossamer-signoff-2.rst` (flow of commit 89ec0c9 with d5f9dfd) |
| top's own checks, sixth pass final database with the SLVT swaps | every check passes | four-state, chains, scan shift (both levels), SLVT 19.55%, channels and skew (copies -10.6 to +12.8 ps at SS, +5.5 to +25.0 ps at FF) pass; flat timing fails: func setup -57 ps and hold -13 ps at SS, hold -33 ps at FF, shift hold -8 ps at FF | `make check-own`, `runs/gossamer-signoff-3.rst` |
| top sign-off trial, sixth pass before its repair | SIGNOFF PASS | not signed off: 24 checks pass (DRC, LVS, IR, equivalence, gatesim, bench among them); slack (setup -264.6 ps at SS, hold -46.4 ps at FF), clocks (clock-pin slew 233.4 ps at TT, port skew 73.1 ps at SS), data slew (627 pins at SS) open | `signoff run` without `--record` on the route stage's database, `runs/gossamer-route-6.rst` |
| partition copies against the top's registers, routed (own skew check) | within 30 ps at SS and FF | sixth pass final: -10.6 to +12.8 ps at SS, +5.5 to +25.0 ps at FF (pass); before its repair -36.4 ps at SS (miss) | `make check-own`, `runs/gossamer-signoff-3.rst`; `runs/gossamer-route-6.rst` |
| top sign-off, second pass (RTL of d85ccd1), SS | setup and hold not negative | setup -118.1 ps (TT +67.4, FF +154.6), hold -64.7 ps | `runs/gossamer-route-2.rst`, flow of commit e512cd3 |
| top detailed route, second pass | no marker | 0 after nine passes (1 h 33 min, 12 threads) | same run |
| SLVT share | at most 35% per level | partition 0.33% (routed); top 20.69% (seventh pass final, after the tune stage's swaps; 19.55% on the sixth) | `make check-own`, `runs/gossamer-signoff-4.rst`; `runs/gossamer-signoff-3.rst` |
| clock frequency, routed top, flat across the hierarchy | 1.111 ns at SS | seventh pass final: WNS -0.112 ns (setup), hold -13 ps at SS and -32 ps at FF; sixth pass final: WNS -0.057 ns, hold -13 and -33 ps | `make check-flat-timing` in `make check-own`, `runs/gossamer-signoff-4.rst`; `runs/gossamer-signoff-3.rst` |
| top power, bench run `test=workload` at TT | reported | 161.6 mW on the seventh pass final and on the sixth (of it 0.59 mW leakage on the sixth; estimate: macros' assumed power) | `runs/gossamer-signoff-4.rst`; `runs/gossamer-signoff-3.rst` |

## Release 1.0

Release 1.0 has not been made. It is the commit at which one `make signoff` from a clean checkout with an empty
build folder gives SIGNOFF PASS for `bank_group`, `gossamer` and the ECO revision `gossamer_eco`, with the own
checks passing on both revisions, followed by `signoff run --release` on each configuration and the views of both
revisions from that run. That run has not been started: the top's sign-off still fails routing (one marker) and misses slack,
clocks and slew, the routed ECO is still open (below), and the release run would reproduce the misses that `signoff/pending` lists.
The partition alone meets its part of it (SIGNOFF PASS, `runs/bank_group-signoff-4.rst`).

## Status

Closed: the specification (`doc/`), the Murphi models of the fabric link and of the grant pipeline (`make model`),
the reference model and the self-checking bench, the RTL of both levels at full size with the four corrections
after its freeze (the plan, section RTL freeze; each with a bench case or four-state case that fails before it), the restructured scheduler loop and its cycle-for-cycle trace
comparison with the first verified loop, constraints by mode, the partition rebuilt from the corrected RTL to GDS
with its full sign-off run (SIGNOFF PASS) and its abstract written one corner a session, the design reviews of
the corrections (`doc/design_review.rst`), coverage and mutants in CI, the four-state simulation, the top's grid
(IR 1.45% on the sixth pass's routed database), the top's placement, clock tree and detailed route in the chain
(sixth pass: 0 markers; seventh pass: 0 markers after the route stage, 1 after the repair stage's full reroute;
DRC, LVS, equivalence, gate-level simulation and IR pass at sign-off on both), the own checks on
the top's final database but flat timing (four-state, chains, scan shift, SLVT, channels, skew), the floorplan
check (8 of 8 items on the fifth pass's placement, the supply pins on M9 alone), and the ECO revision's RTL and
bench as a patch (`make eco-bench`: 16 of 16 bench runs, 12 of 12 traces equal, at commit b13ff1e).

Open:

- The eighth pass (the fourth correction) stops at its route stage: 0 markers after 17 passes. A sign-off trial of
  that database before its repair (`runs/gossamer-route-8.rst`, no `--record`) passes 25 checks, DRC, LVS, IR,
  gate-level simulation and equivalence among them, and misses setup (-223.6 ps at SS on 1,899 endpoints, from
  `core_rd1_ready` through the read pick into partition 2's request copy), hold (-44.4 / -45.7 / -73.8 ps at SS /
  TT / FF), port skew (149.8 ps at SS) and data slew (666 pins at SS). No clock-pin slew misses. The own checks on
  it pass for chains, scan shift, SLVT and channels; skew misses the south copies by 3 to 4 ps at SS, and flat
  timing shows the sign-off trial's misses. The repair, tune, finish and final stages, the recorded sign-off, the
  own checks on the final database, the views and the late change on this pass have not run. The figures below
  for the seventh pass come from RTL before the fourth correction.

- Routing of the seventh pass: one metal-spacing marker on M3 (`_16561_` against VSS) that the repair stage's full
  reroute kept for its last five passes. Routing its net again in the finish stage stopped on pins without an
  access point after the tune stage's Vt swaps (`_36863_/A`, swapped from RVT to SLVT), and rerouting the nets of
  those pins left eight markers, one against a clock net; neither attempt was committed
  (`runs/gossamer-signoff-4.rst`). Not tried: swapping such cells back, or moving them by a site, before routing.
- Setup of the top at SS: -111.6 ps on 313 endpoints on the seventh pass, -57.3 ps on 94 on the sixth
  (`runs/gossamer-signoff-4.rst`, `runs/gossamer-signoff-3.rst`), after three different attempts (placing the request
  copies, repair with a full reroute, SLVT swaps on the routed wires). The worst path runs from a context's
  `endpoint[1]` register into partition 2's request copy: the wire from the pick's 36-load buffer to the south
  copies, and the contexts' clock arriving late (`runs/gossamer-tune-1.rst`); on the seventh pass that register
  hangs alone on a local clock buffer and is clocked 103 ps after the port registers' mean. Feeding the local
  buffers from above their leaves through trunk buffers lost 19 ps of WNS at global route (-190.6 against -171.5
  ps), since those long feeds read 60 to 140 ps slower there than on the placement estimate that the tree is
  balanced on (`runs/gossamer-clock-trial-2.rst`, not adopted). It needs the far registers' clock balanced on the
  global routes' parasitics, clock-gate copies beside them, the pick or the copies' place changed, or useful skew.
- Hold (-32.5 ps at FF on 15 endpoints, scan paths such as `g_context[2].u_stream_context.link[2]` to `link[3]/SI`)
  and data slew (224 pins at SS). The repair stage fixes hold to +10 ps on its own estimate and then routes the
  whole top again, which replaces the wires that it repaired for; buffers routed among the kept wires did not
  converge (`runs/gossamer-tune-1.rst`).
- Clock-pin slew (106.0 ps at TT on 2 pins of context 4's descriptor clock, limit 60 ps) and port skew (102.6 ps
  at SS on 158 registers, limit 55.55 ps). The local buffers took the clock-pin slew from 222.5 ps on 27 pins to
  106.0 on 2, and raised the port skew from 67.5 ps (`runs/gossamer-signoff-4.rst`).
- The ECO revision. Its edit on the seventh pass's final database stands (74 cells added, 0 moved, 132 nets
  touched; the flag flop on an existing `clk` leaf and in chain 2). Its window route (17,617 nets) stopped on
  pins without access point of kept nets that the router ripped up after its first pass (`_36863_/A`, swapped by
  the tune stage, and two flops' scan-enable pins); a retry in the same session after such a stop settled at
  14,946 markers across the top, and the stage failed in its marker round, which has no retry. Finding the pins'
  access points again before routing changed nothing (`runs/gossamer-eco-3.rst`). So it has no routed database,
  sign-off run, own checks or views. Each stop on pins without access point now ends the session, and the next
  session routes the blocked pins' nets with the changed nets from the start (commit 9622ec6, only parsed so far:
  no routed base database existed to run it on). The late change's patch also changed with the fourth
  correction: a pick that grants the ingress walk at the priority level ends every bank hold (design review,
  RD-1, for the starvation that this rule allows). The netlist edit makes that clear since commit 2908e05: on the
  eighth pass's clock-tree database it adds 110 cells and moves none, and is equivalent to the ECO RTL (7,609 of
  7,609 registers), but the change's paths miss by 39.0 ps at SS on placement parasitics
  (`runs/gossamer-eco-trial-4.rst`).
- The release run (`make signoff` from a clean checkout, then `signoff run --release`) has not run: from an empty
  build folder the chain takes about 5.5 hours to the base's final database and the late change about 1.5 hours
  more, which does not fit with the work above in one session. The views of the base revision are written from the
  seventh pass's final database (`make views REVISIONS=base`: 25 files, every check passes,
  `runs/gossamer-signoff-4.rst`); those of the ECO revision wait for its routed database.

Weaknesses found by reasoning, by the bench or by the models, and not fixed:

- The wait bounds of the scheduler (17 picks for a read, 29 for a write) are derived by reasoning. The Murphi
  model checks them for two contexts only, and the bench measures them in the rotation and share cases of the
  pointer corrections. The read bound is stated only while the core keeps the read readies high and the egress
  queue has room. Within one port the share can be uneven: with four read walks on one port and two on the other,
  the port with two splits its grants 3 to 1 (the specification, Scheduling).
- In the ECO revision, while the ingress level is at or above 48, a core write has no wait bound: the ingress walk
  takes every write pick at which it is eligible, and its bank at every pick at which that bank is free. The 29-pick
  bound counts from the pick where the level falls below 48.
- The commit handshake after a reset of both domains assumes that `clk` is not much slower than `ring_clk`
  (it works from four times faster down to equal clocks); the specified ratio is 9.
- The egress link sends one wavelet a cycle only while it holds at least three credits.
- The sustained workload of the bench uses four odd bank steps; it is one workload, not a survey.
- In the ECO revision, a pick that grants the ingress walk at the priority level ends every bank hold, so that a
  read is not stopped by a core write that the ingress walk keeps out. When the ingress walk is eligible only at
  some picks (its own bank busy in between), a read and a core write in one bank can lock in step: in a 300-cycle
  run the core write took no operand and the read 100, with two of three write picks unused (design review, RD-1,
  reproduced on a copy of the testbench, no case in the repository). This is within the stated rule, under which
  a core write has no wait bound while the level is at or above 48. Removing the clear brings back the read's
  starvation in the bench case `priority_hold`, and a narrower clear tried in a sketch of the pick rules did not
  cure it. An exact rule would need the ingress walk's eligibility of the same pick in the read pick, which is
  on the critical path.
- The Murphi grant model skips picks at which a read's bank is held when it counts the read's wait, so it cannot
  show a read starved by a hold; only the bench case `hold_reroute` does (design review, RD-4).
- No bench case drives an `rst_n` pulse shorter than the minimum width of the integration notes. The statement
  there that the logic handles any overlap therefore rests on reasoning for the partition's own reset.
- The partition keeps 20.5 ps of hold at sign-off; flat timing across the hierarchy has not run on it.
- The south row's request copies cannot stand beside their port groups, which lie across the channel from the
  band, so their wires to the ports stay about 109 um long (design review RC-1).
- One mutant of the top's draw of 30 and one of its 20 in control logic survive: partition 0's reset held
  inactive, and a context's reset held out of one operand buffer's clock-gate enable. Neither leaves a trace at
  the ports in any bench run, and by reasoning no allowed input can show them. An `rst_n` pulse of the minimum
  width (two `clk` cycles, the integration notes, Clocks and resets) keeps the top in reset for four cycles, and
  the return of the last read granted before the reset leaves partition 0 in the last of them, where the top
  drops it. An element write granted before the reset may land either way (the specification, Resets). Only a
  shorter pulse would bring that return out after the top has left reset. The buffer's entry is read only while
  its count says it is valid, and the first operand after a reset overwrites it. A write-waiting bit held at 1
  is caught in any bank by `hold_reroute`, which runs in each of the 16 banks.

## Using the repository

You need the machine's EDA tools on the PATH: `signoff` (the project's sign-off command), OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model`
also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: bench, mutants and coverage at both levels, trace comparison, partition through placement, top synthesis, early sign-off of both levels, floorplan and scan targets, and the own checks' faults |
| `make bench` | the bench through `signoff` on the RTL |
| `make trace` | every bench run on the restructured and the first verified loop, compared cycle for cycle |
| `make model` | the Murphi models (outside CI) |
| `make bank_group-place`, `make gossamer-place`, ... | flow stages per level (`flow/flow.mk`): synth, floorplan, place, cts, route and final; at the top a repair stage on the routed wires (`gossamer-repair`: slew, bounded setup and hold repair on the extracted wires, then the whole top routed again), a second repair that keeps the wires (`gossamer-tune`: SLVT swaps of the missing paths) and a finishing stage (`gossamer-finish`, the grid stacks' M6 pads trimmed) stand between route and final; `gossamer-eco` makes the ECO revision from the routed top with the same routing step, and `gossamer-eco-trial` tries the late change's edit on the clock-tree database |
| `make check-own` | the project's own checks: four-state simulation, scan shift, chains, SLVT share, floorplan, skew, flat timing |
| `make signoff` | every level of both revisions from a clean checkout to GDS, then `signoff --record` on each configuration, the project's own checks on both revisions (`check-own`, `check-own-eco`), `signoff --release` on each configuration and `make views`; the time of each step goes to `build/signoff/steps.txt` |
| `make views` | the hand-off views of both revisions (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, trace report) into `build/views/base` and `build/views/eco`, with their checks |
| `make eco-rtl`, `make eco-bench` | the ECO revision's sources (`eco/late_change.patch` applied to a copy in `build/eco`), its bench and its trace comparison |
| `make feed-points` | the partition's IR feed points from the top's floorplan (`signoff/bank_group_feed.toml`) |

Scripts outside the chain. These stay in the tree for the runs that they made and are neither stage inputs nor
part of CI; each ran at the commit named:

| script (target) | what it does | ran at |
|---|---|---|
| `flow/scripts/eco_trial_cts.tcl` (`make -f flow/flow.mk gossamer-eco-trial`) | the late change's netlist edit on the clock-tree database, with slack before and after on placement parasitics | commit 2908e05 on the eighth pass (`runs/gossamer-eco-trial-4.rst`) |
| `flow/scripts/clock_trial_grt.tcl` (`gossamer-clock-control` and the clock trials) | global route of a clock-tree database with a report of clock-pin slew and named paths | commits 1c89f83 and d4dc9f9 (`runs/gossamer-clock-trial-1.rst`, `runs/gossamer-clock-trial-2.rst`) |
| `flow/scripts/arrival_probe.tcl` (`gossamer-arrivals`) | clock arrivals of the `clk` registers by how they are clocked, read-only | commit bbb3d4d (`runs/gossamer-clock-trial-2.rst`) |
| `flow/scripts/path_probe.tcl` (`gossamer-probe`) | named paths and clock arrivals on a stage database, read-only | commit 1c89f83 (`runs/gossamer-clock-trial-1.rst`, `runs/gossamer-route-7.rst`) |
| `flow/scripts/startpoint_probe.tcl` (`gossamer-startpoints`) | missing setup paths counted by startpoint and endpoint group, read-only | commit 614b968, on the seventh pass's final database |
| `gossamer-route-trial` in `flow/flow.mk` | finishes a route database unrepaired in a scratch variant for a sign-off trial | commit a6d677b on the eighth pass (`runs/gossamer-route-8.rst`) |

No metal-only change or ECO script of an earlier layout is kept apart from these: the finish-stage attempts on the
seventh pass were not committed (`runs/gossamer-signoff-4.rst`), and the late change's scripts are stage inputs of
`gossamer-eco`.

The documents are in `doc/`: the plan (`plan.rst`), the interface (`interface.rst`), the review table
(`design_review.rst`), the integration notes (`integration.rst`), the protocol models (`models.rst`) and the
project's own checks (`checks.rst`). Run records are in `runs/`.
