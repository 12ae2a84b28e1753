# Gossamer-SAR

Gossamer-SAR is the stream address router of one processing element of a wafer-scale dataflow processor. It walks
four-dimensional address patterns (descriptors) for up to six concurrent stream contexts and moves one element per
grant between the element's 64 KiB local memory and the compute core (north edge) or the wavelet fabric (west edge).
It grants up to two reads and one write a cycle against a 16-bank scoreboard. You program it over a register ring
(south edge). The memory is sixteen 256x128 SRAM banks in four `bank_group` partitions, hardened once and placed four
times. The top level `gossamer` holds the router's own logic, the 64x256 descriptor store and the two 64x64 fabric
queues. The design is implemented in the ASAP7 PDK with OpenROAD-flow-scripts at 900 MHz (1.111 ns, SS corner).

![bank_group placed](runs/images/bank_group-place-2.png)

*The `bank_group` partition after placement (146.2 x 97.5 um): four banks flush with the south edge in two facing
pairs, each pair's logic in its channel and its port group above it (run record `runs/bank_group-cts-2.rst`).*

## Targets and results

The design is not signed off. Every figure below names the run that made it. Open items are listed under
"Status" and in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| sustained accesses per 1,000 cycles | at least 2,600 | 3,000 | bench run `test=workload`, signoff bench check, commit a6668f1 |
| peak accesses per 1,000 cycles | 3,000 | 3,000 | bench run `test=peak`, same |
| grant to operand data, no contention | at most 7 cycles | 6 | bench run `test=latency`, same |
| mutants caught | 26 of 30, 14 of 20 control | passed the bars | signoff mutants check, commit a6668f1 |
| restructured loop against the reference loop | equal port traces | 12 of 12 runs equal | `make trace`, commit 50a11e6 |
| main clock at SS | 1.111 ns | see runs/ | not yet routed at the top |
| partition cells | at most 44,000 | 14,097 at synthesis | `runs/bank_group-synth-1.rst` |
| top's own cells | at most 32,000 | to be measured at 6 contexts | |
| SLVT share | at most 35% per level | 0% at synthesis (repair only) | `runs/bank_group-synth-1.rst` |
| scan chains | at most 500 flops | partition 4 chains of 379 to 380 | flow notes in doc/plan.rst |
| static IR drop | 1% partition, 2% top | not yet run | |

## Status

Closed: the specification (`doc/`), the Murphi models of the fabric link and of the grant pipeline (`make model`),
the reference model and the self-checking bench (twelve runs), the full RTL of both levels, the restructured
scheduler loop with its trace comparison, constraints by mode, and the partition through placement and clock tree.

Open: routing and sign-off of both levels, the top's placement at 6 contexts, the late change (ECO revision) and
the hand-off views. `signoff/pending` lists each miss with its figure.

## Using the repository

You need the machine's EDA tools on the PATH: `signoff` (the project's sign-off command), OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model`
also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: bench, coverage and mutants at both levels, trace comparison, partition through placement, early sign-off of both levels, floorplan and scan targets |
| `make bench` | the bench through `signoff` on the RTL |
| `make trace` | every bench run on the restructured and the reference loop, compared cycle for cycle |
| `make model` | the Murphi models (outside CI) |
| `make bank_group-place`, `make gossamer-final` | flow stages per level (see `flow/flow.mk`) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks |

The documents are in `doc/`: the plan (`plan.rst`), the interface (`interface.rst`), the review table
(`design_review.rst`), the integration notes (`integration.rst`), the protocol models (`models.rst`) and the
project's own checks (`checks.rst`). Run records are in `runs/`.
