# Gossamer-SAR

Gossamer-SAR is the stream address router of one processing element of a wafer-scale dataflow processor. It walks
four-dimensional address patterns (descriptors) for six concurrent stream contexts and moves one element per grant
between the element's 64 KiB local memory and the compute core (north edge) or the wavelet fabric (west edge). Each
cycle it grants up to two reads and one write against a 16-bank scoreboard. You program it over a register ring
(south edge). The memory is sixteen 256x128 SRAM banks in four `bank_group` partitions, hardened once and placed four
times. The top level `gossamer` holds the router's own logic, the 64x256 descriptor store and the two 64x64 fabric
queues. The design is implemented in the ASAP7 PDK with OpenROAD-flow-scripts at 900 MHz (1.111 ns, SS corner).

![gossamer after the clock tree, fifth pass](runs/images/gossamer-cts-6.png)

*The top's fifth pass after the clock tree: the router's own logic in the north band, the request copies (dark
blue) along its south edge, and the four partitions in a 2 x 2 array below it (run record
`runs/gossamer-route-5.rst`, commit e3f1257).*

## Targets and results

The design is not signed off. The partition `bank_group` passes a full `signoff` run with `--record` (SIGNOFF
PASS). It was rebuilt from the committed files on a new machine and repeated its earlier build exactly
(`runs/bank_group-signoff-4.rst`, commit e3f1257). Three corrections were made to the RTL after its freeze at
commit d85ccd1, each for a fault found on it: the request registers per partition (b567a79), the scheduler
pointers (0b68700, d4a95a8) and the partition's bank check (bf080e5). The plan, section RTL freeze, describes
them.

The top has no full sign-off run on this RTL. Its fifth layout pass was rebuilt from the committed files and
routed with 4 markers left, but missed setup by 342.8 ps at SS on its extracted wires, on the pick into the south
partitions' request copies (`runs/gossamer-route-5.rst`). The repair on the routed wires brought its own estimate
to -70.0 ps, and routing the 2,312 nets that it changed among the kept wires did not converge
(`runs/gossamer-repair-3.rst`); the stage now routes the whole top again after its repair. A trial that places the south copies halfway between the pick and their
partitions read 75.6 ps better on the global routes, and the flow on `main` now places them so (commit a296647);
its own chain run read 36.5 ps better than the fifth pass there and has not been routed in detail. The figures of the second pass (RTL of d85ccd1) are kept in the table where no newer one
exists, and say so. Each figure names the run that made it; `signoff/pending` lists every known miss.

| target | specification | measured | run |
|---|---|---|---|
| sustained accesses per 1,000 cycles | at least 2,600 | 2,841 | bench run `test=workload` in the partition's full sign-off, commit 4b15d15 (`runs/bank_group-signoff-3.rst`) |
| peak accesses per 1,000 cycles | 3,000 | 3,000 | bench run `test=peak`, same run (commit 4b15d15) |
| grant to operand data, no contention | at most 7 cycles | 6 | bench run `test=latency`, same run (commit 4b15d15) |
| longest wait of a ready context | read 17 picks, write 29 picks (the specification, Scheduling) | read 2, write 5 (`read_rotation`, `write_rotation`); two read walks a port share 12/12/13/11 of 24 operands (`read_share`) | bench run `test=latency`, `make bench` at commit d4a95a8 |
| mutants caught | 85% of 30, 70% of 20 in control | top 93.3% and 95.0% (commit d4a95a8); partition 93.3% and 100% (commit 4b15d15) | `signoff --only mutants`; the partition's full sign-off |
| line and branch coverage of the bench | at least 90% each | top 100% lines, 99.6% branches (commit d4a95a8); partition 100% and 100% (commit 4b15d15) | `signoff --only coverage`; the partition's full sign-off |
| restructured loop against the first verified loop | equal port traces | 12 of 12 runs equal | `make trace`, commit 93b3256 |
| CI from a fresh clone, empty HOME | every step passes | 10 of 10 at bea97df (8 min 57 s at 8 cores); at 47806f0 (13 min 30 s) and at f3410b8 (14 min 45 s), each at 3 cores beside a layout run; earlier 10 of 10 at 4b15d15, 8c68da4, 25e7397, 995a964 and e24e170 | `.ci/run` at those commits |
| partition sign-off, every check, mode and corner | SIGNOFF PASS | PASS: setup +51.1 ps, hold +20.5 ps | `runs/bank_group-signoff-4.rst`, commit e3f1257, `--record` (the same figures as `runs/bank_group-signoff-3.rst`, commit 4b15d15) |
| partition static IR drop | at most 1% | 0.30% fed at the top's new via stacks | same run |
| partition cells | at most 66,000 synthesized (1.5 x 44,000) | 14,983 | same run |
| partition outline | 146.232 x 97.470 um (goal, at most 14,254 um²) | 14,253 um² | same run |
| top cells | at most 48,000 synthesized (1.5 x 32,000) | 43,207 with the kept select modules | synthesis of the fifth pass, commit e3f1257 (`runs/gossamer-route-5.rst`) |
| top's placed timing at SS, before the clock tree | WNS no worse than -56 ps | +67.7 ps after placement repair | fifth pass, `runs/gossamer-route-5.rst`, chain run at commit e3f1257 |
| top after the clock tree, placement parasitics | setup and hold not negative | setup +0.97 ps, hold +10.01 ps (1,375 hold buffers) | same run |
| partition copies against the top's registers (own skew check) | within 30 ps at SS and FF | -19.4 to -15.1 ps at SS, -2.9 to +0.7 ps at FF, on the clock-tree database (placement parasitics) | `scripts/skew_report.sh gossamer --odb` (check of commit f3410b8) on the same run's clock-tree database |
| top global route | no overflow | 0 after 30 iterations, 994,091 um | same run |
| top detailed route | no marker | fifth pass: 4 after 20 passes (82 min, 12 threads), two of them at the `ring_clk` pin (`runs/gossamer-route-5.rst`); third pass: 0 after 17 passes (`runs/gossamer-route-3.rst`) | same run |
| top setup on the global routes, SS | not negative | fifth pass: -245.2 ps after slew repair, on the pick into the south request copies; south copies halfway: -169.6 ps (trial `mid`), -208.7 ps (chain run of merge commit 98b731b) | `runs/gossamer-route-5.rst`, commit e3f1257 and 98b731b |
| top on its extracted wires before the repair, fifth pass | setup and hold not negative | setup -342.8 ps at SS, -39.0 at TT, +73.7 at FF; hold -48.7, -58.7 and -65.5 ps | same run |
| top static IR drop | at most 2% | 1.45% VDD, 1.40% VSS with the new grid on the second final database | `runs/gossamer-grid-1.rst`, commit 25826b8 |
| late change on the clock-tree database | at most 300 cells added or moved, setup met | fifth pass: 63 added, 0 moved; the change's paths +22.6 ps at SS (placement parasitics), 7.4 ps under the 30 ps set aside for routing | `make gossamer-eco-trial`, `runs/gossamer-route-5.rst`, commit e3f1257 |
| scan chain length | at most 500 flops | partition 380 (4 chains), top 484 (16 chains, fifth pass placement) | `make bank_group-check` (commit 221b38d); `make gossamer-check` on the fifth pass's placement, 8 of 8 items, commit f3410b8 |
| channels between partitions | at most 12 um | 11.98 and 12.00 um | `make gossamer-check` on the fifth pass's placement, commit f3410b8 |
| four-state simulation | no control output unknown after reset | 0 unknown outputs | `scripts/four_state_sim.sh`, RTL of commit d4a95a8 |
| top sign-off, second pass (RTL of d85ccd1), SS | setup and hold not negative | setup -118.1 ps (TT +67.4, FF +154.6), hold -64.7 ps | `runs/gossamer-route-2.rst`, flow of commit e512cd3 |
| top detailed route, second pass | no marker | 0 after nine passes (1 h 33 min, 12 threads) | same run |
| SLVT share | at most 35% per level | partition 0.3% (routed); top 3.82% (second final database) | `runs/bank_group-run-4.rst`; `runs/gossamer-route-2.rst`, flow of commit e512cd3 |
| clock frequency, routed top, flat across the hierarchy | 1.111 ns at SS | second pass: WNS -0.223 ns (setup), -70 ps (hold) | `make check-flat-timing`, `runs/gossamer-route-2.rst`, flow of commit e512cd3 |
| top power, bench run `test=workload` at TT | reported | 157.9 mW, second pass (estimate: macros' assumed power) | same run |

## Status

Closed: the specification (`doc/`), the Murphi models of the fabric link and of the grant pipeline (`make model`),
the reference model and the self-checking bench, the RTL of both levels at full size with the three corrections
after its freeze (the plan, section RTL freeze), the restructured scheduler loop and its cycle-for-cycle trace
comparison with the first verified loop, constraints by mode, the partition rebuilt from the corrected RTL to GDS,
its abstract written one corner a session with the parasitics read before the constraints, and its full sign-off
run with `--record` (SIGNOFF PASS), the design
reviews of the corrections (`doc/design_review.rst`), coverage and mutants in CI, the four-state simulation, the
repair stage on the routed top in the chain (`gossamer-repair`: extraction without losing the wires, edits inside an
incremental global route, only the changed nets routed, which routed 5,803 changed nets of the partition clean but
has not yet converged on the top), the top's new grid (IR 1.45% on the second pass's
placement) and clock tree (partition copies within 19.4 ps of the top's registers on the fifth pass's tree; every memory clock
pin within 15 ps of the registers it talks to at SS and FF on the second pass's placement, run `gossamer-cts-3`), the
floorplan check (8 of 8 items on the fifth pass's placement, the supply pins on M9 alone), and
the ECO revision's RTL and bench as a patch (`make eco-bench`).

Open:

- Setup of the top. Every pass so far has missed it on the pick into the request copies. The fifth pass left the
  south copies at their partitions' port groups and read -245.2 ps at SS on its global routes and -342.8 ps on its
  extracted wires (`runs/gossamer-route-5.rst`); the third pass, with every copy at its port group, read -221.6
  and -297.8 ps (`runs/gossamer-route-3.rst`); the fourth pass's trials, with every copy beside the pick, read
  -165.9 ps at best on the global routes, where the south copies' 300 um output wires then failed
  (`runs/gossamer-route-4.rst`). A trial with the south copies halfway read -169.6 ps on the global routes and
  -56.2 ps on placement parasitics (-149.4 ps for the fifth pass), with hold at -23.2 ps against -58.2 ps. The flow
  on `main` places the south copies halfway (commit a296647); its chain run read -208.7 ps on the global routes
  after the slew repair (hold -49.5 ps) and has not been routed in detail (`runs/gossamer-route-5.rst`).
- The repair on the routed wires. On the fifth pass it sized 1,484 cells (1,212 of them Vt swaps, which keep their
  wires), added 421 slew and 276 hold buffers, and reached -70.0 ps at SS by its own estimate. Routing the 2,312
  changed nets among the kept wires began with 53,590 markers and had 20,560 after four passes
  (`runs/gossamer-repair-3.rst`), stopping twice on scan pins without an access point (DRT-1231), where the
  partition's trial of 5,803 changed nets routed clean in 13 passes. The third pass's repair stopped at 10,549
  markers (`runs/gossamer-repair-2.rst`). The stage now drops every wire after the repair and routes the top again
  from its global routes (commit cf8dac9); on the partition's trial that ended clean in 9 passes with the slack
  within 1.8 ps of the kept-wire route. It has not run on the top.
- `ring_clk` routing. Two of the fifth pass's four markers stand between the `ring_clk` pin and the pins on the
  tracks beside it, because the clock tree's double-spacing rule covers the port's net. The repair stage takes the
  rules off before it routes; the flow on `main` also takes the rule off the ports' nets after the clock tree
  (commit a296647, not yet run).
- The top has no full sign-off run on the corrected RTL, and no row in `runs/signoff.csv`. The misses of its
  second pass (RTL of d85ccd1, `runs/gossamer-route-2.rst`) and the later passes' figures stand in
  `signoff/pending` until a sign-off run replaces them.
- The late change keeps +22.6 ps at SS on the fifth pass's clock tree (placement parasitics), 7.4 ps under the
  30 ps set aside for routing; its worst path ends on a south copy's write data, the paths that limit the base.
  The routed ECO, its sign-off and the views of both revisions (`make views`) need a routed and repaired base and
  have not run on this RTL.

Weaknesses found by reasoning, by the bench or by the models, and not fixed:

- The wait bounds of the scheduler (17 picks for a read, 29 for a write) are derived by reasoning. The Murphi
  model checks them for two contexts only, and the bench measures them in the rotation and share cases of the
  pointer corrections. The read bound is stated only while the core keeps the read readies high and the egress
  queue has room. Within one port the share can be uneven: with four read walks on one port and two on the other,
  the port with two splits its grants 3 to 1 (the specification, Scheduling).
- In the ECO revision, a core write in a bank that the ingress walk writes has no wait bound while the ingress
  level is at or above 48; the 29-pick bound counts from the pick where the level falls below 48.
- The commit handshake after a reset of both domains assumes that `clk` is not much slower than `ring_clk`
  (it works from four times faster down to equal clocks); the specified ratio is 9.
- The egress link sends one wavelet a cycle only while it holds at least three credits.
- The sustained workload of the bench uses four odd bank steps; it is one workload, not a survey.
- The partition keeps 20.5 ps of hold at sign-off; flat timing across the hierarchy has not run on it.
- The south row's request copies cannot stand beside their port groups, which lie across the channel from the
  band, so their wires to the ports stay about 109 um long (design review RC-1).
- Two mutants of the top's draw of 30 and one of its 20 in control logic survive: a partition's reset held
  inactive, one bank's write-waiting bit held at 1, and a context's reset held out of one operand buffer's
  clock-gate enable. None leaves a trace at the ports in any bench run. By reasoning, the partition's pipelines
  drain within the reset, a hold is cleared by the next write to the bank anyway, and the buffer's data is used
  only while its count says it is valid; no test has been found that tells them apart. A fourth survivor, a stuck
  bit of context 5's second index, is now caught by the random run.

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
| `make bank_group-place`, `make gossamer-place`, ... | flow stages per level (`flow/flow.mk`): synth, floorplan, place, cts, route and final; at the top a repair stage on the routed wires (`gossamer-repair`: slew, bounded setup and hold repair on the extracted wires, then only the changed nets routed again) and a finishing stage (`gossamer-finish`, the grid stacks' M6 pads trimmed) stand between route and final; `gossamer-eco` makes the ECO revision from the routed top with the same routing step, and `gossamer-eco-trial` tries the late change's edit on the clock-tree database |
| `make check-own` | the project's own checks: four-state simulation, scan shift, chains, SLVT share, floorplan, skew, flat timing |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks |
| `make views` | the hand-off views of both revisions (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, trace report) into `build/views/base` and `build/views/eco`, with their checks |
| `make eco-rtl`, `make eco-bench` | the ECO revision's sources (`eco/late_change.patch` applied to a copy in `build/eco`), its bench and its trace comparison |
| `make feed-points` | the partition's IR feed points from the top's floorplan (`signoff/bank_group_feed.toml`) |

The documents are in `doc/`: the plan (`plan.rst`), the interface (`interface.rst`), the review table
(`design_review.rst`), the integration notes (`integration.rst`), the protocol models (`models.rst`) and the
project's own checks (`checks.rst`). Run records are in `runs/`.
