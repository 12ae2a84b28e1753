# Gossamer-SAR

Gossamer-SAR is the stream address router of one processing element of a wafer-scale dataflow processor. It walks
four-dimensional address patterns (descriptors) for six concurrent stream contexts and moves one element per grant
between the element's 64 KiB local memory and the compute core (north edge) or the wavelet fabric (west edge). Each
cycle it grants up to two reads and one write against a 16-bank scoreboard. You program it over a register ring
(south edge). The memory is sixteen 256x128 SRAM banks in four `bank_group` partitions, hardened once and placed four
times. The top level `gossamer` holds the router's own logic, the 64x256 descriptor store and the two 64x64 fabric
queues. The design is implemented in the ASAP7 PDK with OpenROAD-flow-scripts at 900 MHz (1.111 ns, SS corner).

![gossamer final, eighth pass](runs/images/gossamer-signoff-5.png)

*The top's eighth pass, final database: the router's own logic in the north band and the four partitions in a
2 x 2 array below it (run record `runs/gossamer-signoff-5.rst`, chain run at commit 41c1204).*

## Targets and results

The design is not signed off, in either revision. Only the partition `bank_group` is: it passes a full `signoff`
run with `--record` (SIGNOFF PASS, `runs/bank_group-signoff-4.rst`, commit e3f1257; a full run without
`--record` on the partition rebuilt from an empty build folder, stage inputs unchanged, passed again with the
same figures). Four corrections were made to the RTL after its freeze at commit d85ccd1, each for faults found on
it: the request registers per partition (b567a79), the scheduler pointers (0b68700, d4a95a8), the partition's bank
check (bf080e5), and at the top the bank hold, the ingress release and the ring reset (cf70027, efb7756, a04dace).
The plan, section RTL freeze, describes them.

The top's figures come from its eighth layout pass, on the corrected RTL from an empty build folder, and its
recorded sign-off (`runs/gossamer-signoff-5.rst`, chain run at commit 41c1204, sign-off at commit 7f86fa5):
SIGNOFF OPEN, 26 checks pass, among them routing (no marker), DRC, LVS, IR drop, equivalence, gate-level simulation
(24 of 24), mutants and the bench. Slack (setup -224.9 ps at SS on 667 endpoints, TNS 19.74 ns; hold -35.2 ps at
SS and -34.1 ps at FF), clocks (port skew 165.1 ps at SS) and data slew (203 pins at SS) are open and listed in
`signoff/pending`. The project's own checks pass on that database except flat timing, which shows the same misses.
The ECO revision, with the hold clear decoded by group, is routed with no marker and its recorded sign-off is SIGNOFF OPEN: 27 checks pass, slack, clocks and slew are open (`runs/gossamer-eco-6.rst`, see Status). Each figure names the run that made it, and the run
records in `runs/` keep the earlier passes.

| target | specification | measured | run |
|---|---|---|---|
| sustained accesses per 1,000 cycles | at least 2,600 | 2,841 | bench run `test=workload` in the top's sign-off, `runs/gossamer-signoff-5.rst` (and the partition's, `runs/bank_group-signoff-3.rst`) |
| peak accesses per 1,000 cycles | 3,000 | 3,000 | bench run `test=peak`, same runs |
| grant to operand data, no contention | at most 7 cycles | 6 | bench run `test=latency`, same runs |
| longest wait of a ready context | read 17 picks, write 29 picks (the specification, Scheduling) | read 2, write 5 (`read_rotation`, `write_rotation`); two read walks a port share 12/12/13/11 of 24 operands (`read_share`) | bench run `test=latency`, `make bench` at commit d4a95a8 |
| mutants caught | 85% of 30, 70% of 20 in control | top 96.7% (29 of 30) and 95.0% (19 of 20), commit 3e98d14 and again in `runs/gossamer-signoff-5.rst`; partition 93.3% and 100% (commit 4b15d15) | `signoff --only lock,design,bench,mutants`; the partition's full sign-off |
| line and branch coverage of the bench | at least 90% each | top 100% lines, 99.6% branches (commit d4a95a8); partition 100% and 100% (commit 4b15d15) | `signoff --only coverage`; the partition's full sign-off |
| restructured loop against the first verified loop | equal port traces | 12 of 12 runs equal; ECO revision 12 of 12 | `make trace`, commit 93b3256; `make eco-bench`, commit b13ff1e and again at 683d621 (16 of 16 bench items, 12 of 12 traces equal) |
| CI from a fresh clone, empty HOME | every step passes | 11 of 11 at 34de5c2 (16 min 23 s at 12 cores; the eleventh step is the bench on a deliberate RTL fault; mutants 29 of 30 and 19 of 20, coverage 100% lines and 99.6% branches, as before); 10 of 10 at 2e19a20 (26 min 34 s at 3 cores, beside the endpoint net's trial route), at f51b8e0 (20 min 9 s at 12 cores), at 01c8c6b (22 min 10 s at 14 cores), at 683d621 (29 min 52 s at 3 cores, beside the chain's repair stage), at 083e0b1 (21 min 31 s at 12 cores), at dab3fae (30 min 45 s at 3 cores, beside the chain's rebuild), at 90a63ae (10 min 59 s at 14 cores) and at 0fdf72a (12 min 26 s at 14 cores) | `.ci/run` at those commits |
| partition sign-off, every check, mode and corner | SIGNOFF PASS | PASS: setup +51.1 ps, hold +20.5 ps | `runs/bank_group-signoff-4.rst`, commit e3f1257, `--record` |
| partition static IR drop | at most 1% | 0.30% fed at the top's via stacks | same run |
| partition cells | at most 66,000 synthesized (1.5 x 44,000) | 14,983 | same run |
| partition outline | 146.232 x 97.470 um (goal, at most 14,254 um²) | 14,253 um² | same run |
| top cells | at most 48,000 synthesized (1.5 x 32,000) | 42,511 | `runs/gossamer-signoff-5.rst` |
| top's placed timing at SS, before the clock tree | WNS no worse than -56 ps | +64.9 ps after placement repair | eighth pass, `runs/gossamer-route-8.rst` |
| top after the clock tree, placement parasitics | setup and hold not negative | setup +1.57 ps, hold +10.00 ps (1,348 hold buffers) | same run |
| top global route | no overflow | 0 | same run |
| top detailed route | no marker | 0 after 17 passes (route stage, 97 min at 12 threads); 0 after the repair stage's full reroute (14 passes, 49 min) | `runs/gossamer-route-8.rst`, `runs/gossamer-signoff-5.rst` |
| top sign-off, every check, mode and corner | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; setup -224.9 ps at SS (667 endpoints, TNS 19.74 ns) and -29.0 ps at TT (1 endpoint), from `core_rd1_ready` into partition 2's request copy; hold -35.2 / -32.4 / -34.1 ps at SS / TT / FF; port skew 165.1 ps at SS on 134 registers (limit 55.55 ps); data slew 203 / 34 / 20 pins at SS / TT / FF; no clock-pin slew miss | `signoff run --record`, `runs/gossamer-signoff-5.rst` |
| top static IR drop | at most 2% | 1.45% (10.2 mV) | same run |
| top power, bench run `test=workload` at TT | reported | 161.3 mW (estimate: the macros' assumed power) | same run (commit 7f86fa5) |
| partition copies against the top's registers (own skew check) | within 30 ps at SS and FF | -20.7 to +5.7 ps at SS, -3.2 to +19.6 ps at FF | `make check-own`, `runs/gossamer-signoff-5.rst` |
| clock frequency, routed top, flat across the hierarchy | 1.111 ns at SS | WNS -0.222 ns (setup); hold -38 ps at SS and -31 ps at FF; shift hold -9 and -15 ps | `make check-flat-timing` in `make check-own`, same run |
| flat timing's macro derates | banks and top macros at 1.10 (the specification's typical-only derate) | 1.100 for `fakeram_256x128`, `fakeram7_64x256` and `fakeregfile_64x64`; 1.050 with the banks' old 5%, which fails | `make check-own`, same run; `make check-faults` |
| scan chain length | at most 500 flops | partition 380 (4 chains), top 485 (32 chains) | `make check-own`, same run |
| SLVT share | at most 35% per level | partition 0.33%, top 21.30% | same run |
| channels between partitions | at most 12 um | 12.00 um | same run |
| four-state simulation | no control output unknown after reset | 0 unknown outputs (3,293 `clk` and 360 `ring_clk` cycles) | same run |
| late change on the clock-tree database | at most 300 cells added or moved, setup met | 110 added, 0 moved (32 base gates replaced), equivalent to the ECO RTL; the change's paths -39.0 ps at SS on placement parasitics | `make gossamer-eco-trial` at commit 2908e05, `runs/gossamer-eco-trial-4.rst` |
| late change on the routed top | at most 300 cells added or moved; SIGNOFF PASS | 116 cells added, 0 moved (32 base gates replaced); every signal net routed again on the base's own global routes around the kept clock wires, 0 router markers after 12 passes. `signoff --record`: SIGNOFF OPEN, 27 checks pass (routing, DRC, LVS, IR 1.45%, equivalence, gate-level simulation 24 of 24, mutants, bench, frozen, eco_cells 116). Setup -277.1 ps at SS (1,885 endpoints, TNS 195.1 ns), 1,883 of them from context 5's `endpoint[1]`, whose net the edit taps and whose new route carries 40.7 fF of wire against 5.3 fF in the base; -28.0 ps at TT; hold -37.1 / -34.4 / -35.6 ps at SS / TT / FF; port skew 166.8 ps at SS; slew 238 pins at SS, worst at group 3's hold clear (0.654 ns) | `make gossamer-eco FLOW_CORES=12` at commit baa68e1, `signoff run --record` at commit 63fe4bc, `runs/gossamer-eco-6.rst` |
| hand-off views, base revision | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, pin order, trace report, each check passing | 25 files and MANIFEST from the eighth pass's final database, every check passes (pin order as committed in `handoff/gossamer.pins`) | `make views REVISIONS=base` at commit 8a9b185 with the pin order of 89e9e64 |
| hand-off views, ECO revision | as for the base revision | 25 files and MANIFEST from the database and recorded sign-off of run `gossamer-eco-6`, every check passes (`views: eco: PASS`) | `make eco-bench`, then `make views REVISIONS=eco` at commit 63fe4bc |

## Release 1.0

Release 1.0 has not been made. It is the commit at which one `make signoff` from a clean checkout with an empty
build folder gives SIGNOFF PASS for `bank_group`, `gossamer` and the ECO revision `gossamer_eco`, with the own
checks passing on both revisions, followed by `signoff run --release` on each configuration and the views of both
revisions from that run. That run has not been started: the top's sign-off misses slack, clocks and slew, the
ECO revision's sign-off is open (below), and the release run would reproduce the misses that
`signoff/pending` lists. The partition alone meets its part of it (SIGNOFF PASS, `runs/bank_group-signoff-4.rst`).

## Status

Closed: the specification (`doc/`), the Murphi models of the fabric link and of the grant pipeline (`make model`),
the reference model and the self-checking bench, the RTL of both levels at full size with the four corrections
after its freeze (the plan, section RTL freeze; each with a bench case or four-state case that fails before it), the restructured scheduler loop and its cycle-for-cycle trace
comparison with the first verified loop, constraints by mode, the partition rebuilt from the corrected RTL to GDS
with its full sign-off run (SIGNOFF PASS) and its abstract written one corner a session, the design reviews of
the corrections (`doc/design_review.rst`), coverage and mutants in CI, the four-state simulation, the top's grid
(IR 1.45% on the eighth pass's final database), the top's placement, clock tree and detailed route in the chain
(eighth pass: 0 markers after the route stage and after the repair stage's full reroute; routing, DRC, LVS,
equivalence, gate-level simulation and IR pass at sign-off), the own checks on the top's final database but flat
timing (four-state, chains, scan shift, SLVT, channels, skew), the floorplan check (8 of 8 items on the fifth
pass's placement, the supply pins on M9 alone), the ECO revision's RTL and bench as a patch (`make eco-bench`: 16 of 16 bench runs, 12 of 12 traces equal, at commit b13ff1e and at 63fe4bc), and the ECO revision's layout with no router marker, its recorded sign-off's 27 passing checks, its own checks but flat timing and its views (`runs/gossamer-eco-6.rst`).

Open:

- Setup of the top at SS: -224.9 ps on 667 endpoints (`runs/gossamer-signoff-5.rst`). The worst path starts at
  the port `core_rd1_ready`, whose input delay counts from a late context register's clock, and runs through the
  read pick's ready select into partition 2's request copy. The repair stage reaches -81.0 ps on the route stage's
  wires, but its full reroute brings setup back to -253.5 ps, and the tune stage's SLVT swaps stop at -224.9 ps.
  The best figure on any pass is -57.3 ps (sixth pass, RTL before the fourth correction,
  `runs/gossamer-signoff-3.rst`). Three different attempts have missed it (placing the request copies, repair
  with a full reroute, SLVT swaps on the routed wires). It needs the contexts' clock balanced against the port
  registers on the routed parasitics, the pick or the copies placed closer, or a repair that keeps its wires.
- Hold (-35.2 / -32.4 / -34.1 ps at SS / TT / FF, 97 endpoints at FF, scan and `core_rd1_ready` paths) and data
  slew (203 pins at SS). The repair stage repairs both on the route stage's wires and then routes the whole top
  again, which replaces the wires that it repaired for. Buffers routed among the kept wires did not converge on
  the sixth pass (`runs/gossamer-tune-1.rst`).
- Port skew (165.1 ps at SS on 134 of 3,884 `clk` port registers, limit 55.55 ps). The registers more than 20 um
  from their leaf buffer hang on local buffers added after the tree is balanced, which clock the contexts'
  registers late. The clock-pin slew that those buffers were added for has no miss on this pass.
- The ECO revision (`runs/gossamer-eco-6.rst`). The edit adds 116 cells and moves none; it replaces 32 base
  gates and decodes the bank hold's clear once for each group of four banks. Every signal net is routed again in
  detail on the base's own global routes around the kept clock wires (0 markers after 12 passes, 0.19% more wire
  than the base). Its recorded sign-off is SIGNOFF OPEN: 27 checks pass, `frozen` among them; slack, clocks and
  slew are open. Setup -277.1 ps at SS on 1,885 endpoints (TNS 195.1 ns): the grouped clear took the change's
  worst path from -382.2 ps (single clear, `runs/gossamer-eco-5.rst`, no record) to -277.1 ps, but 1,883 of the
  missing endpoints now start at context 5's `endpoint[1]`, whose net the edit reads (into `eco_context_fabric_5`). That net
  was routed again with 191.3 um of wire (base 25.0 um) up to M7, 40.7 fF against 5.3 fF, though its pins lie
  within about 3 x 17 um. Hold (-37.1 ps at SS, -35.6 ps at FF) and port skew (166.8 ps at SS) are the base's misses on the
  same paths; slew has 238 pins over at SS, the worst at group 3's clear inputs (0.654 ns). Nothing repaired timing after the reroute. `make check-own-eco` passes
  but flat timing (setup -0.277 ns at SS, the same paths). A trial outside the chain (`make -f flow/flow.mk
  gossamer-eco-net-trial`, commit 2e19a20, no GDS, no record) routed that net again on the base's guides with every
  other wire kept (27.6 um, 0 markers after 4 passes, 39 min). Sign-off's timing checks on it read the base's own
  worst path again (-224.9 ps at SS, 989 endpoints, TNS 41.15 ns), and the change's own paths read -160.9 ps. The earlier layouts of the change stay as run records:
  routed among the kept signal wires it did not converge (`runs/gossamer-eco-1.rst`, `runs/gossamer-eco-3.rst`),
  and routed from a new global route (`runs/gossamer-eco-4.rst`) it lost 591.6 ps at SS.
- The build folder went with the machine that ran `gossamer-eco-5`. The chain rebuilt from an empty folder at
  12 threads (`make gossamer-final FLOW_CORES=12`, stage inputs of commit 0665dd8, `runs/gossamer-rebuild-1.rst`)
  repeated the eighth pass at every stage to the final database: the same cells, slack lines and markers after
  each routing pass, and a final picture equal byte for byte to that of run `gossamer-signoff-5`. Sign-off's
  slack, clocks and electrical checks on it, without a record, read the eighth pass's figures. The late change
  was then laid out on it (`runs/gossamer-eco-6.rst`).
- The release run (`make signoff` from a clean checkout, then `signoff run --release`) has not run. From an empty
  build folder the chain took about 5.5 hours to the base's final database on the machine of runs
  `gossamer-route-8` and `gossamer-signoff-5`, and the late change about 1.5 hours more; on the machine of run
  `gossamer-rebuild-1` it took about 10 hours in two sessions (5 h 27 min to the routed top, 4 h 30 min for
  repair, tune and final), detailed routing about twice as long as before, and the late change 2 h 10 min
  (`runs/gossamer-eco-6.rst`). The views of the base revision were
  written from the eighth pass's final database (`make views REVISIONS=base`: 25 files, every check passes),
  and those of the ECO revision from run `gossamer-eco-6` (25 files, every check passes).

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
| `.ci/run` | the test command: bench, mutants and coverage at both levels, trace comparison, the bench on a deliberate RTL fault that its `reset_main` run must catch (`tests/faults/check_bench_faults.sh`), partition through placement, top synthesis, early sign-off of both levels, floorplan and scan targets, and the own checks' faults |
| `make bench` | the bench through `signoff` on the RTL |
| `make trace` | every bench run on the restructured and the first verified loop, compared cycle for cycle |
| `make model` | the Murphi models (outside CI) |
| `make bank_group-place`, `make gossamer-place`, ... | flow stages per level (`flow/flow.mk`): synth, floorplan, place, cts, route and final; at the top a repair stage on the routed wires (`gossamer-repair`: slew, bounded setup and hold repair on the extracted wires, then the whole top routed again), a second repair that keeps the wires (`gossamer-tune`: SLVT swaps of the missing paths) and a finishing stage (`gossamer-finish`, the grid stacks' M6 pads trimmed) stand between route and final; `gossamer-eco` makes the ECO revision from the routed top and routes every signal net again in detail on the base's own global routes around the kept clock wires, and `gossamer-eco-trial` tries the late change's edit on the clock-tree database |
| `make check-own` | the project's own checks: four-state simulation, scan shift, chains, SLVT share, floorplan, skew, flat timing |
| `make signoff` | every level of both revisions from a clean checkout to GDS, then `signoff --record` on each configuration, the project's own checks on both revisions (`check-own`, `check-own-eco`), `signoff --release` on each configuration and `make views`; the time of each step goes to `build/signoff/steps.txt` |
| `make views` | the hand-off views of both revisions (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, trace report) into `build/views/base` and `build/views/eco`, with their checks |
| `make eco-rtl`, `make eco-bench` | the ECO revision's sources (`eco/late_change.patch` applied to a copy in `build/eco`), its bench and its trace comparison |
| `make feed-points` | the partition's IR feed points from the top's floorplan (`signoff/bank_group_feed.toml`) |

Scripts outside the chain. These stay in the tree for the runs that they made and are neither stage inputs nor
part of CI; each ran at the commit named:

| script (target) | what it does | ran at |
|---|---|---|
| `flow/scripts/eco_trial_cts.tcl` (`make -f flow/flow.mk gossamer-eco-trial`) | the late change's netlist edit on the clock-tree database, with slack before and after on placement parasitics | commit 2908e05 on the eighth pass (`runs/gossamer-eco-trial-4.rst`); commit 0665dd8 on the rebuilt clock tree (`runs/gossamer-eco-trial-5.rst`) |
| `flow/scripts/eco_trial_clear.tcl` (`make -f flow/flow.mk gossamer-eco-trial-clear`) | the hold clear's nets and the worst path through each of its gates on the trial's edited database, slow corner, read-only | commit 1973867 (`runs/gossamer-eco-trial-5.rst`); on a bad input, the base's unedited clock-tree database copied in as `4_cts_eco.odb` of a scratch variant (`ECO_TRIAL_VARIANT=eco-trial-bad`), it stops with `no clear net in the edited database` and exit 2 (commit baa68e1) |
| `flow/scripts/clock_trial_grt.tcl` (`gossamer-clock-control` and the clock trials) | global route of a clock-tree database with a report of clock-pin slew and named paths | commits 1c89f83 and d4dc9f9 (`runs/gossamer-clock-trial-1.rst`, `runs/gossamer-clock-trial-2.rst`) |
| `flow/scripts/arrival_probe.tcl` (`gossamer-arrivals`) | clock arrivals of the `clk` registers by how they are clocked, read-only | commit bbb3d4d (`runs/gossamer-clock-trial-2.rst`) |
| `flow/scripts/path_probe.tcl` (`gossamer-probe`) | named paths and clock arrivals on a stage database, read-only | commit 1c89f83 (`runs/gossamer-clock-trial-1.rst`, `runs/gossamer-route-7.rst`) |
| `flow/scripts/startpoint_probe.tcl` (`gossamer-startpoints`) | missing setup paths counted by startpoint and endpoint group, read-only | commit 614b968, on the seventh pass's final database |
| `flow/scripts/eco_net_guides.py`, `flow/scripts/eco_net_guides.tcl` (`make -f flow/flow.mk gossamer-eco-net-trial`) | named nets of the routed ECO database routed again on guides from the base's route, every other wire kept, into the variant `eco-net`; outside the chain and CI | commit 2e19a20 (`runs/gossamer-eco-6.rst`) |
| `flow/scripts/route_window.tcl` | the late change's window: every signal net within 10 um of the new cells, routed again among the kept wires; the late change now routes every signal net again instead | commit 22093e6 on the seventh pass's final database (`runs/gossamer-eco-3.rst`) |
| `gossamer-route-trial` in `flow/flow.mk` | finishes a route database unrepaired in a scratch variant for a sign-off trial | commit a6d677b on the eighth pass (`runs/gossamer-route-8.rst`) |

The finish-stage attempts on the seventh pass's marker were not committed (`runs/gossamer-signoff-4.rst`). The
other scripts of the late change are stage inputs of `gossamer-eco`.

The documents are in `doc/`: the plan (`plan.rst`), the interface (`interface.rst`), the review table
(`design_review.rst`), the integration notes (`integration.rst`), the protocol models (`models.rst`) and the
project's own checks (`checks.rst`). Run records are in `runs/`.
