# Gossamer-SAR

Gossamer-SAR is the stream address router of one processing element of a wafer-scale dataflow processor. It walks
four-dimensional address patterns (descriptors) for six concurrent stream contexts and moves one element per grant
between the element's 64 KiB local memory and the compute core (north edge) or the wavelet fabric (west edge). Each
cycle it grants up to two reads and one write against a 16-bank scoreboard. You program it over a register ring
(south edge). The memory is sixteen 256x128 SRAM banks in four `bank_group` partitions, hardened once and placed four
times. The top level `gossamer` holds the router's own logic, the 64x256 descriptor store and the two 64x64 fabric
queues. The design is implemented in the ASAP7 PDK with OpenROAD-flow-scripts at 900 MHz (1.111 ns, SS corner).

![gossamer routed, second pass](runs/images/gossamer-route-2.png)

*The top's second routed database: the router's own logic in the north band, the four partitions in a 2 x 2 array
below it, repair buffers in the channels (run record `runs/gossamer-route-2.rst`, RTL of commit d85ccd1).*

## Targets and results

The design is not signed off. The partition `bank_group` has passed a full `signoff` run (SIGNOFF PASS). The top
has been laid out twice. Its second pass (`runs/gossamer-route-2.rst`, RTL of commit d85ccd1, flow of commit
e512cd3), with the floorplan faults of the first fixed and global routing clean at an adjustment of 0.18, routed
clean (0 markers after nine passes) and was signed off in groups on its final database: LVS, the grid, routing,
placement, size, macros, levels, power, equivalence, RTL comparison, structure, crossings, parasitics, corners,
SDC, constraints and exceptions pass; setup fails by 118.1 ps at SS (met at TT and FF) and hold by 64.7 ps,
electrical on 282 slew pins, clocks on the pin slew of 43 ring_clk registers (110 ps against 60) and the port skew
of 5 registers (56.7 ps against 55.55), IR at 3.07% against 2%, and DRC on 640 M6 fills beside the grid stacks,
which the finishing stage now redraws (commit e2d0353): DRC of that GDS, made in a variant of its own, passes every
judged rule on the 186 windows drawn. The repair on the routed wires that would have fixed the hold and
slew misses could not route its changes. Gate-level simulation stops from two of its four starts on a partition
assertion. The first pass and its full set of checks are in `runs/gossamer-final-1.rst` and
`runs/gossamer-signoff-1.rst`. Each figure
names the run that made it; `signoff/pending` lists every known miss.

| target | specification | measured | run |
|---|---|---|---|
| sustained accesses per 1,000 cycles | at least 2,600 | 2,812 | bench run `test=workload`, `signoff --only bench`, commit 47dfcce |
| peak accesses per 1,000 cycles | 3,000 | 3,000 | bench run `test=peak`, same run |
| grant to operand data, no contention | at most 7 cycles | 6 | bench run `test=latency`, same run |
| longest wait of a ready context | read 17 picks, write 29 picks (the specification, Scheduling) | read 2, write 5 in the `read_rotation` and `write_rotation` cases | bench run `test=latency`, same run |
| mutants caught | 85% of 30, 70% of 20 in control | top 93.3% and 95.0%; partition 93.3% and 100% | `signoff --only mutants` at commit 47dfcce, both levels |
| line and branch coverage of the bench | at least 90% each | top 100% lines, 99.63% branches; partition 100% and 100% | `signoff --only coverage`, commit 47dfcce, both levels |
| restructured loop against the first verified loop | equal port traces | 12 of 12 runs equal | `make trace`, commit 47dfcce |
| CI from a fresh clone, empty HOME | every step passes | 10 of 10 in about 20 minutes at 4 cores (3bade66), and in about 16 minutes at 6 cores (20c7f49) | `.ci/run` at commits 3bade66 and 20c7f49 |
| top's placed timing at SS, before the clock tree | WNS no worse than -56 ps | -3.5 ps, TNS -0.018 ns | `runs/gossamer-place-4.rst`, commit f0fa895 |
| partition sign-off, every check, mode and corner | SIGNOFF PASS | PASS: setup +90.7 ps, hold +6.0 ps (bank paths estimated) | `runs/bank_group-signoff-2.rst`, build of commit 30ef395 |
| partition static IR drop | at most 1% | 0.33% fed at the top's via stacks | same run |
| partition cells | at most 66,000 synthesized (1.5 x 44,000) | 14,985 | same run |
| top cells | at most 48,000 synthesized (1.5 x 32,000) | 41,340 with the kept select modules and the four partition and three memory instances | synthesis of commit d85ccd1 |
| SLVT share | at most 35% per level | partition 0.3% (routed); top 3.82% (second final database; 5.20% in the first) | `runs/bank_group-run-4.rst`, commit 221b38d; `runs/gossamer-route-2.rst`, flow of commit e512cd3 |
| scan chain length | at most 500 flops | partition 380 (4 chains), top 479 (15 chains) | `make bank_group-check`, `make gossamer-check` at commit f0fa895 |
| partition outline | 1.5:1 at 52% | 146.232 x 97.470 um, 1.500:1, 52.8% at placement | `runs/bank_group-run-4.rst`, commit 221b38d |
| channels between partitions | at most 12 um | 11.98 and 12.00 um | `make gossamer-check`, commit f0fa895 |
| top after the clock tree, placement parasitics | setup and hold not negative | setup +0.35 ps, hold +10.0 ps (2,610 hold buffers) | `runs/gossamer-cts-2.rst`, commit d85ccd1 |
| top global route | no overflow | 0 after 24 iterations | `runs/gossamer-route-1.rst`, commit d85ccd1 RTL, flow of 76b0e07 |
| top sign-off, second pass, SS | setup and hold not negative | setup -118.1 ps (TT +67.4, FF +154.6), hold -64.7 ps | `runs/gossamer-route-2.rst`, flow of commit e512cd3 |
| top static IR drop, second pass | at most 2% | 3.07% VDD, 2.64% VSS (in the south partitions) | same run |
| top global route, second pass | no overflow | 0 after 29 iterations at adjustment 0.18; 916,720 um | `runs/gossamer-route-2.rst`, flow of commit 498c3c4 |
| top detailed route, second pass | no marker | 0 after nine passes (1 h 33 min, 12 threads) | same run |
| top scan shift | every chain | 31 chains, 2,976 bits, 0 errors (clock-tree netlist) | `scripts/scan_shift_sim.sh gossamer` on the database of `runs/gossamer-cts-2.rst`, commit d85ccd1 |
| four-state simulation | no control output unknown after reset | 0 unknown outputs | `scripts/four_state_sim.sh`, RTL of commit 0b68700 |
| top static IR drop | at most 2% | not measured: 118 spare and tie cells on no supply net | `runs/gossamer-final-1.rst`, final stage of commit dfd6d01 |
| clock frequency, routed top, flat across the hierarchy | 1.111 ns at SS | second pass: WNS -0.223 ns (setup), -70 ps (hold); first pass -1.541 ns and -41 ps | `make check-flat-timing`, `runs/gossamer-route-2.rst` (flow of commit e512cd3), `runs/gossamer-final-1.rst` |
| top power, bench run `test=workload` at TT | reported | 157.9 mW (estimate: macros' assumed power) | same run |

## Status

Closed: the specification (`doc/`), the Murphi models of the fabric link and of the grant pipeline (`make model`),
the reference model and the self-checking bench (twelve runs), the RTL of both levels at full size, the
restructured scheduler loop and its cycle-for-cycle trace comparison with the first verified loop, constraints by
mode, the partition through routing, GDS, abstracts and a full sign-off run that passed, the top through placement
within the 5% target, its clock tree, and a clean route to a final database that passes LVS, the grid, routing
and DRC on the windows drawn (second pass), RTL freeze at commit d85ccd1 with the die outline of 314.496 x
287.28 um (90,348 um², the plan, section RTL freeze), coverage in CI, the scan shift simulation of both levels, the
four-state simulation, the hand-off views of the partition (`make views`) with its pin order
(`handoff/bank_group.pins`), and the ECO revision's RTL and bench as a patch (`make eco-bench`).

Open:

- The top's sign-off, on its second final database: setup -118.1 ps at SS in the band's own logic, hold -64.7 ps
  on the return data and the ring's scan path, 282 slew pins, the ring_clk pins' slew (110 ps) and the port skew
  of 5 registers, IR 3.07% inside the south partitions, gate-level
  simulation from two random starts (the partition assertion reads its random reset flop on the first edge), the
  record row. The repair on the routed wires (`gossamer-repair`), now in the chain: its
  detailed routing keeps the existing wires (780 markers at 30% of its first pass, against 970,394 at 20% before),
  but no run has ended yet. The router stopped once on a pin without access point (DRT-1231), and its second
  start, past that pin, was stopped for time (`runs/gossamer-repair-1.rst`). Flat timing of the second pass at -0.223 ns (setup) and -70 ps (hold) at SS; partition copies 0, 1 and 3
  clocked -51.0, +36.5 and -45.9 ps from the top's mean at SS against the script's 30 ps. The top's hand-off
  views (GDS, netlist, SPEF, SDC) were written from the second final database (`scripts/views.sh gossamer`); its
  LEF and Liberty views, which the chip integration needs, are not yet written.
- The ECO on the routed top: the script (`make gossamer-eco`, 53 cells added) is proved equivalent to the ECO
  synthesis only on the clock-tree database, where it costs about 96 ps of setup that a repair round must recover.
- The die outline is not yet a goal in the limits.
- The scheduler's pointer rules were corrected after the freeze (the plan, section Correction after the freeze:
  scheduler pointers, commit 0b68700). Every layout and sign-off figure of the top above is from the RTL of commit
  d85ccd1, so the top must be synthesized and laid out again. The partitions are unchanged.

Weaknesses found by reasoning, by the bench or by the models, and not fixed:

- A route commit for a color whose wavelet already waits at the ingress head re-routes or discards that wavelet.
  The specification does not state this, and the bench does not test it.
- The wait bounds of the scheduler (17 picks for a read, 29 for a write) are derived by reasoning. The Murphi
  model checks them for two contexts only, and the bench measures them in the two cases that the pointer
  correction fixed. The read bound is stated only while the core keeps the read readies high and the egress queue
  has room.
- The commit handshake after a reset of both domains assumes that `clk` is not much slower than `ring_clk`
  (it works from four times faster down to equal clocks); the specified ratio is 9.
- The egress link sends one wavelet a cycle only while it holds at least three credits.
- The sustained workload of the bench uses four odd bank steps; it is one workload, not a survey.
- The partition keeps only 6 ps of hold at sign-off, and flat timing, which can read a block's hold a few ps
  worse, has not run.
- The top's memory clock pins are hung on the nearest leaf named `clkbuf_leaf_*_clk`, which on the current tree
  are the leaves of the clock-gate and macro branch, not the register leaves (`*_clk_regs`); the memories may be
  clocked earlier than the registers around them. Not yet measured.
- The constraint files source the port-budget procedures of the sign-off installation (`/opt/signoff/sdc.tcl`), so
  the hand-off SDC needs them or a written-out copy.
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
| `make bank_group-place`, `make gossamer-place`, ... | flow stages per level (`flow/flow.mk`): synth, floorplan, place, cts, route and final; at the top a repair stage on the routed wires (`gossamer-repair`: slew, bounded setup and hold repair on the extracted wires, then only the changed nets routed again) and a finishing stage (`gossamer-finish`, the grid stacks' M6 pads trimmed) stand between route and final; `gossamer-eco` makes the ECO revision from the routed top with the same routing step |
| `make check-own` | the project's own checks: four-state simulation, scan shift, chains, SLVT share, floorplan, skew, flat timing |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks |
| `make views` | the hand-off views of each level (GDS, LEF, Liberty, netlist, SPEF, SDC) and the partition's pin order, into `build/views` |
| `make eco-rtl`, `make eco-bench` | the ECO revision's sources (`eco/late_change.patch` applied to a copy in `build/eco`), its bench and its trace comparison |
| `make feed-points` | the partition's IR feed points from the top's floorplan (`signoff/bank_group_feed.toml`) |

The documents are in `doc/`: the plan (`plan.rst`), the interface (`interface.rst`), the review table
(`design_review.rst`), the integration notes (`integration.rst`), the protocol models (`models.rst`) and the
project's own checks (`checks.rst`). Run records are in `runs/`.
