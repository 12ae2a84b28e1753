Gossamer-SAR plan
=================

Gossamer-SAR is the stream address router of one processing element of a wafer-scale dataflow processor. It connects
the compute core, the wavelet fabric and the element's 64 KiB local memory, and you program it over a register ring.
It is built in the ASAP7 PDK with OpenROAD-flow-scripts at 900 MHz (1.111 ns) at the SS corner (0.63 V, 100 C). The
behaviour at the ports is specified in :doc:`interface`. This document gives the design behind it, its clocking and
its floorplan.

The design has two levels. The top level ``gossamer`` holds the router's own logic, the three small SRAMs and four
instances of the partition ``bank_group`` (``u_bank_group_0`` to ``u_bank_group_3``). The partition is hardened once
and placed four times. Each partition holds four 256x128 banks.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - level
     - function
   * - ``ring_node``
     - top, ``ring_clk``
     - decodes ring transactions, holds the descriptor, route and control staging, and hands each commit to
       ``clk`` by a toggle handshake
   * - ``desc_store``
     - top
     - 64x256 SRAM (``sram_64x256``), one access a cycle, ring commits ahead of context loads
   * - ``stream_context``
     - top, ``CONTEXTS`` copies
     - one loaded descriptor, its four index counters, the current and next address, and a two-entry write
       operand buffer
   * - ``stream_scheduler``
     - top
     - the 16-bank scoreboard and bank holds, two read pickers and one write picker, done-pending bits
   * - ``request_path``
     - top
     - registers the three grants and drives the request buses to the eight port groups, each partition from
       its own copy of the request registers
   * - ``return_path``
     - top
     - ORs the eight return groups into the top return register, merges element lanes into operands and holds
       the 8-entry return buffer of each core read port
   * - ``fabric_port``
     - top
     - both links with their credits, the 24-entry route table and the two 64x64 queues (``regfile_64x64``)
   * - ``bank_group``
     - partition
     - four banks (``sram_256x128``), request decode, element alignment for reads, read-modify-write for element
       writes

SRAMs, clock gates and synchronisers appear in the RTL only through the wrappers ``sram_256x128``, ``sram_64x256``,
``regfile_64x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``. The kit has no usable model of
``fakeram7_64x256`` and a model with the wrong ports for ``fakeregfile_64x64``, so ``rtl/models/`` holds a
behavioural model of each of the three macros with the LEF's pin names.

Descriptors and scheduling follow the "Programmable Pattern-based Memory Controller" reference, whose descriptor
(command, address, stride, stream size) is extended here to four dimensions with a link, and whose round-robin token
passing is used by each picker.

Pipeline
--------

A read and an element write granted in cycle 0 move through these stages. Grant to operand data at the core port
takes 6 cycles without contention, one inside the requirements' limit of 7 (the requirements, section Targets).

.. list-table::
   :header-rows: 1
   :widths: 8 38 30 24

   * - cycle
     - read
     - element write
     - where
   * - 0
     - pick, grant, advance
     - pick, grant, advance
     - ``stream_scheduler``, ``stream_context``
   * - 1
     - request register to partition input register
     - same
     - top to partition, no added flops
   * - 2
     - bank read
     - bank read
     - partition
   * - 3
     - rotate to lane, mask, output register
     - merge the element into the row
     - partition
   * - 4
     - return bus to the top return register
     - bank write
     - partition to top, no added flops
   * - 5
     - merge into the return entry
     -
     - top
   * - 6
     - ``core_rdN_valid`` with the data
     -
     - top

A full 128-bit write writes its bank in cycle 2. The request and return buses cross the die within cycles 1 and 4,
so those wires get no further flops (the requirements, section Known risks).

The return buffer of each core read port has 8 entries. A port that delivers one operand a cycle needs 6, one for
each grant still in flight, because the entry freed by the core's transfer is reused in the same pick. An entry of a
packed operand stays reserved while its later elements are granted, so the two further entries keep a port at full
rate when packed walks of several contexts share it.

Scheduler loop
~~~~~~~~~~~~~~

Grant, scoreboard update and context advance form a loop of one cycle, because a bank granted in one pick must show
busy at the next. ``core_rd0_ready`` and ``core_rd1_ready`` arrive 390 ps into the 1.111 ns period and gate it. The
first RTL implemented the loop plainly and was verified first. Timing is closed by a restructured loop that
computes the read picks, the write pick and the next loop state for each of the four combinations of the two
readies, and selects the finished result by the readies. Within each combination the write pick is worked out for
every possible slot 0 context beside the slot 0 pick, since the banks that the reads take follow from that context
alone, and the real slot 0 grant selects it: placed timing (run record ``gossamer-place-3``) had shown the serial
slot 0, slot 1 and write picks ahead of the 128-bit write-data multiplexer as the worst path. The bank one-hot vectors are
registered from the next address one cycle early, and the room and pointer state are registered as masks. The
restructured loop must give the same port trace, cycle for cycle, on every testbench run. The first verified loop
is kept unchanged in ``rtl/reference/`` (``stream_scheduler``, ``stream_context``, ``request_path``,
``desc_store`` and ``round_robin_picker``, with the same module names and ports), and ``make trace`` builds the
bench with each and compares the traces.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - clock
     - ``func``
     - ``shift``
     - use
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - every core, fabric, scheduler and partition register
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ``ring_node`` and the ring side of the commit handshake

The two clocks are asynchronous. In mode ``shift``, ``scan_en`` and ``test_mode`` are 1 and every clock runs at 10
ns. The crossings are the commit handshake (request and acknowledge toggles through ``sync_2ff``, with the staging
held until acknowledged), the status bits read over the ring (each through its own ``sync_2ff``), the reset of each
domain as seen by the other, and the combined reset.

The banks of a partition are clocked early on purpose. They are taken off the clock tree before it is built and
driven from one ``BUFx12f`` per pair at the clock root, about 200 ps ahead of the registers at the slow corner. Each
bank input needs about 50 ps of hold, which the early clock gives without hold buffers, and the read path from the
bank to the output register gains the same time for setup.

Resets
~~~~~~

Every control register has a synchronous reset, because the scan flop ``SDFHx1_ASAP7_75t_R`` has no asynchronous
one. Data registers whose value is used only with a valid bit have no reset: the request fields and write data,
the return tags and the returned data. Three control registers have no reset either, because each is held or
cleared by another that has one: the fabric input stage ``in_valid`` reaches the queue only through ``~srst``,
``credit_pending`` reaches its port only with ``port_enable`` and reloads from the counters in every cycle, and the
return buffer's ``entry_clear`` follows an unload and is 0 after the last reset cycle. Only the flops inside
``reset_sync`` are cleared asynchronously. Each domain turns its reset input into
internal resets in three steps:

#. ``reset_sync`` asserts asynchronously and releases after two edges of the domain's clock.
#. A first plain flop gives ``port_enable``. In the ``clk`` domain it gates ``core_start_ready``,
   ``core_wr_ready`` and ``fabric_in_credit``.
#. A second plain flop gives ``srst``, the synchronous reset of the domain's logic.

The readies therefore drop one cycle before the logic behind them enters reset, and reset assertion reaches every
functional register synchronously. At release ``port_enable`` rises one cycle before ``srst`` falls, so the two core
readies are also gated by ``srst`` and rise only when the logic has left reset. An asynchronous assertion would
arrive at an arbitrary point of the cycle and could corrupt state that must survive a reset of one domain, such as
the credits-owed counter.

The combined reset is low only while both ``rst_n`` and ``ring_rst_n`` are low. In each domain it passes the same
``reset_sync`` and two plain stages as the domain's own reset, which gives ``both_srst``. Because each domain
derives it from the same input, the two domains cannot disagree on whether both resets were asserted. ``both_srst``
clears only the commit toggles, their synchronisers, the ring staging registers, the egress credit counter and the
ingress credits-owed counter. The top holds four ``reset_sync`` instances and drives ``rst_n`` of the partitions
from the second plain stage of the ``clk`` domain.

Two further rules come from the fabric link model (:doc:`models`), which found a counterexample for each:

* In the ``clk`` domain, ``port_enable`` rises only when both the domain's own and the combined synchroniser are
  released, so ``srst`` covers ``both_srst`` in every cycle. Otherwise a combined reset shorter than the two
  plain stages clears the credit counters before the ingress queue is flushed, and the flush then owes credits
  that the sender already holds. The ``ring_clk`` domain's own reset waits for its combined synchroniser in the
  same way, so ``ring_in`` accepts nothing while the ring node's staging registers and request toggle are still
  held by the combined reset.
* The ``clk`` side of the commit handshake is held cleared while ``both_srst`` is asserted and also while a
  ``sync_2ff`` on ``clk`` still shows the ring domain's combined reset. The ``clk`` domain leaves the combined
  reset within two ``clk`` cycles, long before the ring domain has had an edge to clear its request toggle, and
  would otherwise perform a commit that the ring never issued.

The minimum pulse widths that you must respect are given in :doc:`integration`.

Scan
----

Every register except the flops of ``reset_sync`` is a scan flop. ``SDFHx1_ASAP7_75t_R`` has QN only, so the chains
invert. A chain holds at most 500 flops and never mixes clocks. Each level's chain count is set from its flop count
at the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - flops
     - minimum chains
     - chains
     - longest chain
   * - top, ``clk``, 8 contexts
     - 7,548
     - 16
     - 14 planned
     - 540, over the limit
   * - top, ``ring_clk``, 8 contexts
     - 356
     - 1
     - 1
     - 356
   * - top, ``clk``, 6 contexts
     - about 6,690
     - 14
     - 14
     - about 478
   * - top, ``ring_clk``, 6 contexts
     - about 350
     - 1
     - 1
     - about 350
   * - top, ``clk``, 6 contexts, request registers per partition
     - about 7,270
     - 15
     - 15
     - about 485
   * - ``bank_group``, each
     - 1,517
     - 4
     - 4
     - 380

The plan counted about 4,650 ``clk`` flops in the top at 8 contexts and planned 14 chains. The first synthesis at 8
contexts has 7,548, so 14 chains would hold 540 flops each, and 16 chains would be needed, with room for the two
flops of the late change. At 6 contexts the top has 7,042 scan flops, about 6,690 of them on ``clk``, so the
planned 14 chains hold about 478 flops each and keep room for the late change. The request registers per partition
(section RTL freeze) add 564 ``clk`` flops, and 14 chains would then hold about 519. The top therefore has 15
``clk`` chains of about 485 and the ``ring_clk`` chain, which is chain 15. ``TOP_CHAINS`` is 16, and the top has 32
scan ports. The plan counted about 770 flops in a partition, but its first synthesis has 1,517, which
needs 4 chains of about 380. The abstract then has 8 scan pins, which are frozen with it.

Clock gating
------------

Clock gates are instantiated in the RTL through ``clock_gate`` at every register group that has an enable: the
contexts, the write operand buffers, the return buffers, the pipeline stages and the staging registers. Each gate's
enable includes the synchronous reset, so that gated registers reset, and its test enable is ``scan_en``, so that
every register shifts. Synthesis inserts no clock gates of its own.

Registers whose enable is a grant of the scheduler loop are not gated: each context's walk registers and the three
request slots. A gate's clock arrives at the root of its branch, 150 to 300 ps before the registers that launch the
grant, and the grant settles only late in the cycle (run record ``gossamer-place-4``). The walk registers select
their next state by the grant in a kept ``late_select``, and the request slots load in every cycle.

Floorplan
---------

Partition
~~~~~~~~~

The partition outline is 1.5:1 (width to height) at 52% starting utilization, counting cells and macros, and is
routed on M1 to M5. It is sized from the partition's own first synthesis. With a cell area A in um², the four banks
of 16.72 x 84 um add 5,618 um², so the outline area is (A + 5,618) / 0.52, its height is the square root of that
area divided by 1.5, and its width is 1.5 times the height.

The first synthesis has 14,980 cells in 1,698 um², with 1,517 flops and 18 clock gates. Replacing the flops by scan
flops adds 0.073 um² each, so A is 1,809 um², 1.6 times the plan's count, mostly because the plan counted about 770
flops. The outline is rounded up to whole rows (0.27 um) and sites (0.054 um).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - size
     - plan's count
     - first synthesis
   * - cell area A
     - 1,100 um²
     - 1,809 um²
   * - outline
     - 139.2 x 92.8 um
     - 146.232 x 97.470 um (361 rows)
   * - utilization with scan flops
     - 52%
     - 52.1%
   * - logic channel, each
     - 36.2 um
     - 39.676 um
   * - band above the banks
     - 8.8 um
     - 13.47 um

The banks stand flush with the south edge. Their pins are on the west edge on M4, so the west bank of each pair is
mirrored (MY) to face its partner across a logic channel. From west to east the order is bank 0 (MY), channel, bank
1, bank 2 (MY), channel, bank 3, which makes each channel (W - 4 x 16.72) / 2 wide. Each channel holds its pair's
request registers, read-modify-write, alignment and return registers, about 905 um² of cells in 39.676 x 84 um and
the band above it.

The banks block M1 to M4 and leave only the band above them, so no bus runs east to west inside the partition. Each
pair's port group lies on the north edge directly above its channel, 1 um clear of the banks' edges, and its wires
enter and leave vertically. A group has 449 signal pins: 21 for each read request, 149 for the write request and 129
for each read return. The pins are on M5 alone, because a mirrored copy keeps its pins on the top's track grid only
if the partition's width is an odd multiple of half the track pitch, which no width satisfies for M3 and M5 at once.
The 37.7 um of a group hold 785 M5 tracks (0.048 um pitch), so the 449 pins take 57% of them. Clock, reset and scan
pins lie on the north edge between the two groups, over banks 1 and 2.

Top level
~~~~~~~~~

The partitions form a 2 x 2 array with channels of at most 12 um. The west copies are placed R0 and the east copies
MY, so that the east pair's groups mirror the west's. The router's own logic lies in a band across the north edge,
above the array: contexts and scheduler in the middle, the descriptor store beside them, the fabric queues at the
west end next to the fabric ports and the ring node at the east end. The ring ports lie on the south edge below the
central channel, and their wires reach the ring node through that channel.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - size
     - derivation
   * - array width, 304.4 um
     - 2 x 146.232 um + 11.98 um channel, the east copies' origin rounded down onto the M5 track grid so that the
       channel stays within 12 um
   * - array height, 206.9 um
     - 2 x 97.470 um + 12 um channel
   * - die width, 314.496 um
     - array + 5 um margin on the west and east edges for the pins and the grid edge, rounded to sites
   * - die height, 287.28 um
     - 5 um south margin + array + north band, rounded to rows
   * - north band, 75.34 um
     - the descriptor store (46.8 um high, 1 um from the north edge) and the top's own cells at about a third of
       the band's free area; with a 55 um band the placer inflated the band's cells by 36% for routability and left
       4.5% of the routing tiles overflowed
   * - die area, 90,348 um²
     - 314.496 x 287.28 um

The descriptor store lies east of the middle of the band with its pins facing the contexts, and the two queues lie
at the west end, 12 um apart and mirrored so that their pins face east. The core ports, ``clk`` and ``rst_n`` are on
the north edge over its middle 220 um and the fabric ports on the west edge along the band. The ring ports,
``ring_clk``, ``ring_rst_n`` and the scan ports lie on the south edge within the 12 um of the central channel. The
band holds 23,694 um², of which the three macros take 2,024 um². After the clock tree the top's own cells take
6,893 um² (47,729 cells with the hold buffers, run record ``gossamer-cts-2``), about a third of what the macros
leave, so the band has room for the request registers and the repeaters of the buses. The request and return buses to the south row run on M6 and M7 over the north row and
drop to the port groups at the partitions' north edges. Each south partition needs 188 request wires from its own
request registers, 6 valid bits and 516 return wires. The 1,420 wires to the south row fill about 31% of the M7 tracks over the two north
partitions (0.064 um pitch over 292.5 um).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit d85ccd1. The testbench still grows where a mutant survives: the random run now draws an
outer length above 8 now and then, which caught a stuck index bit. The ``reset_main`` run's ``rst_n_read_ahead``
case drops ``rst_n`` one to five cycles after a wavelet is sent into the empty ingress queue, so that one of the
falls lands while the queue reads the wavelet ahead into its head slots. On a copy of ``fabric_port`` whose reset
leaves the read-ahead flag set, that wavelet reaches the head again after the release and is discarded, and the run
fails with a credit that the sender never spent and UNROUTED set. CI plants that fault in a copy
(``tests/faults/read_ahead_reset.patch``) and expects this failure (``tests/faults/check_bench_faults.sh``). The partition was signed off and the top was built
through its clock tree and routing on that RTL. Four corrections followed, each for faults found on that RTL and
described below, and the top and the partition were built again from the first three. The fourth changes only the
top. Changes to the function itself come only
as the ECO revision's patch in ``eco/``. The die outline that follows from the partitions at 52% and the top's band is
314.496 x 287.28 um, 90,348 um², and joins the limits as the top's ``die_area_um2`` goal.

Correction after the freeze: request registers per partition
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

One correction to the RTL was made after the freeze, for timing and without a change of function. At d85ccd1 the
request path drove every request field (bank, row, offset, size and lane of the three slots) and the 128-bit write
data from one register each to all eight port groups, and only the valid bits were per group. Each of these 188
nets had eight pins in four partitions, so its register was placed near their centroid, far from both the write
pick and the partitions. The worst setup paths of the top's second layout pass ran on them: from a context's
endpoint register to ``u_request_path.req_write_data[3]`` (-118 ps at SS), and from the request write data into
the east write channel of ``u_bank_group_3`` (-223 ps in the flat timing across the hierarchy).

Each partition now has its own copy of every request register that it reads, with the valid bits of its two port
groups beside them, in ``u_request_path.g_partition[0]`` to ``[3]``. The copies load in the same cycle from the same
next state, so no stage is added, the port traces stay the same cycle for cycle (``make trace``), and the request
and return wires still get no further flops. Each field net then has two pins in one partition in place of eight
across the die. The copies of the north row can be placed next to its port groups. The south row's port groups lie
at its north edge, across the channel from the band, and the channels are kept free of logic, so those copies sit
at the band's south edge above the central channel, about 109 um from their pins as before. Their gain is the
shorter net, and their wire to the pins falls within the top's 55% of the period at the port. Synthesis would merge the equal copies, so the registers carry the ``keep`` attribute.
The copies add 564 flops to the top (7,608 in place of 7,044 in its synthesis with the partition as a black box) and
a fifteenth ``clk`` scan chain. The partitions and their abstracts do not change.

Correction after the freeze: scheduler pointers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The requirements ask for round-robin among ready contexts, and the frozen pointer rules missed it in two cases. The
read pointer moved past slot 1. With two read walks on one core port and one on the other, slot 1 wrapped behind
slot 0 and the pointer came back to the slot 0 context, so the third walk was not granted while the other two ran.
The write pointer moved past every write granted. With two write walks in one bank and a third in other banks, the
third was granted at the picks at which the shared bank was busy and carried the pointer past the waiting walk each
time, so that walk waited until the other one ended.

The write pointer now moves past the write granted but stops at the first ready write context that comes before
it. A first version of the read rule moved the read pointer one past slot 0 with the same stop. It left slot 1 out,
and slot 1 always went to the first context after slot 0 on the other port. With two read walks on each core port
(contexts 0 and 1 on ``core_rd0``, 2 and 3 on ``core_rd1``) contexts 0 and 2 were granted three times in every four
picks and contexts 1 and 3 once. The read pointer now moves to the first ready context from the pointer that neither
slot granted, and one past slot 0 only when the two slots took every ready context. :doc:`interface` gives the rules,
the share of the read walks and the bounds of 17 picks for a read and 29 for a write under Scheduling.

A second pointer for slot 1 was considered and not taken. Over every arrangement of walks on the two core ports, in
a model of the pick, it gave no smaller longest gap between the grants of a walk than the rule above, and it would
put a pick with a variable order in front of the write pick.

The write change is a pick among the ready contexts beside the existing pick and a select at the pointer register's
input. For the read pointer, the ready contexts that slot 1 did not take are worked out for every possible slot 0
context beside the slot 0 pick, as the write pick already is. Those after the slot 0 context and those before it are
turned into a pointer by two prefix ORs and a 3:1 select, so no pick follows slot 1, and the real slot 0 grant
selects the result in place of the move past slot 0. Neither change adds a stage to the loop. In the top's
synthesis with the partition as a black box (``make gossamer-synth-early``), timed by OpenSTA at SS with ideal
clocks and no wires, the worst path into ``read_from`` arrives at 797 ps, against 773 ps with the move past slot 0,
and stays below the paths into ``write_from`` (819 ps) and ``bank_count`` (825 ps). The top grows by 1,234 cells to
38,762, because the pointer is worked out for each of the six slot 0 contexts in each of the four ready
combinations. These figures are estimates. Both loops, the reference model and the grant pipeline model follow the
rules, and ``make trace`` compares the loops as before.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - bench case (latency run)
     - frozen RTL
     - corrected RTL
   * - ``read_rotation``, 12 arrangements
     - context 1 waited 30 picks (bound 17)
     - longest wait 1 pick
   * - ``read_share``, 18 arrangements of two walks a port
     - not run on the frozen RTL. The first read rule gave operands 18, 6, 18 and 6 of the first 24 of each port,
       and a walk granted 4 picks after its last grant (share one in 2).
     - operands 12, 12, 13 and 11, longest gap 2 picks
   * - ``read_share``, 12 arrangements of three walks on one port
     - not run
     - longest gap 3 picks (share one in 3)
   * - ``write_rotation``, 6 arrangements
     - context 2 waited 62 picks (bound 29)
     - longest wait 5 picks
   * - workload run
     - 2,845 accesses per 1,000 cycles
     - 2,841 accesses per 1,000 cycles

The partitions are unchanged. The top's layouts recorded in ``runs/`` were built from the frozen RTL, and the top
must be synthesized and laid out again from the corrected RTL.

Correction after the freeze: partition bank check
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The partition's check that no bank gets two accesses in one cycle is armed once the partition's synchronous reset
has been seen. Its guard read only that reset register, which starts at random in gate-level simulation, so the
check fired on the first clock edge in two of three random starts of every top run, before reset had acted. The
flag is a simulation variable that nothing in the design reads, so synthesis removes it.

Correction after the freeze: bank hold, ingress release and ring reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three faults of the top were found at its ports and mended at commits cf70027, efb7756 and a04dace. The partition
does not change.

* A bank hold stayed while any active write context had the bank as its current bank, also when that write had
  lost its data to a route commit for the head wavelet's color. The read on the bank then got no grant until a
  new wavelet arrived for the old context. Both loops now keep a hold only for a ready write context, as the
  interface states (Scheduling). The bench case ``hold_reroute`` fails on the old rule, and so does the grant
  pipeline model. The ECO revision also ends every hold at a pick that grants the ingress walk at the priority
  level, because a core write cannot be granted there.
* The fabric port registered each ingress wavelet and judged it by the next cycle's reset, so a wavelet of release
  cycle 3 of ``rst_n`` was queued in cycle 4. Each wavelet is now judged by the reset of its own cycle and counted
  in that cycle's flush. The bench's ``reset_main`` run sends a wavelet in each of release cycles 0 to 3.
* The ring domain's own reset stage followed only its own synchroniser, so when the combined synchroniser resolved
  one ``ring_clk`` edge later, ``ring_in`` accepted a write or a commit that the combined reset then dropped. The
  stage now waits for both, as the ``clk`` domain's does. The four-state simulation releases the two ring
  synchronisers on different edges and checks the first accepted write and commit.

The two loops stay equal cycle for cycle on every bench run (``make trace``), and the wait bounds do not change.


Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The top side of a request or return path carries the long wire, up to about 250 um from the north band to a
south-row port group, and on the return side the OR of the eight groups. The top therefore takes 55% of the period
and the partition 45%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - outside the partition
     - inside the partition
   * - request inputs (``*_req_*``)
     - input delay 0.611 ns
     - 0.500 ns to the input register
   * - return outputs (``*_ret_*``)
     - output delay 0.611 ns
     - 0.500 ns from the output register
   * - ``rst_n``
     - input delay 0.611 ns
     - 0.500 ns

Every partition output is driven straight from a register and every request input goes straight to one, so the
partition's 0.500 ns (0.470 ns after the setup uncertainty) holds a port buffer and the wire to one flop. The
minimum delays are 0, so that the partition is hold-safe on its own.

Power
-----

Static IR drop is at most 3% per rail and is shared as 1% inside a partition and 2% at the top, because the drops of
the two levels add. IR analysis assumes 5 mW for each bank, 3 mW for the descriptor store and 2 mW for each queue.
The partition grid runs M1 and M2 rails, M3 straps (0.09 um, in pairs every 10.8 um) and M5 straps (0.12 um, in
pairs every 5.4 um). The M5 straps are the supply pins and cross the banks, landing on their M4 rails. The top runs
an M8 and M9 mesh, and uses M6 and M7 only for the via stacks that join the partitions' M5 pins to its own grid. The
partition's own IR run is fed only at the points where the top's via stacks land on its M5 pins, at the top grid's
pitch (``power.sources``). A run fed over whole straps would never see the drop along them.

The top's IR analysis draws a block's current from the middle of each of its supply pins, so the top grid puts an
extra M8 pair across each row of partitions at the height of the pins' middle, and gives the two queues M5 straps
every 1.08 um. Without them the 0.12 um M5 pins between a stack and their middle took most of the top's share.

SLVT cells are at most 35% of each level's cells. Synthesis maps to the L and R cells only, L first, so that flops
and clock buffers are L cells, and SLVT cells are placed by repair alone, where a path needs them. With SLVT open to
synthesis the partition's first netlist was already 34.8% SLVT, too close to the limit to leave room for repair.

Contexts
--------

``CONTEXTS`` moves the size of the top more than any other parameter: every context brings its descriptor, counters,
addresses and write buffer, and widens every picker. The requirements accept 6 to 12 and plan 8 (the requirements,
section Function). The first synthesis sets it to the value whose top-level cell count, excluding the partitions,
comes nearest 16,000.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 16 16

   * - first synthesis
     - cells
     - area
     - flops
     - clock gates
   * - ``bank_group``, each
     - 14,980
     - 1,698 um²
     - 1,517
     - 18
   * - ``gossamer`` own logic, 8 contexts
     - 33,178
     - 4,793 um²
     - 7,912
     - 75
   * - ``gossamer`` own logic, 6 contexts
     - 27,937
     - not reported
     - 7,050
     - 65

Each context accounts for about 2,600 cells of the top, so fewer contexts bring the count nearer 16,000, and 6 is
the smallest value allowed. ``CONTEXTS`` is therefore 6, and ``CTX_W`` stays 3. The sustained workload of 2.6
accesses a cycle must then be reached with 6 streams.

At the smallest allowed value the top's own logic still exceeds the requirements' estimate of 16,000 cells by
about 75%, and stays under the specification's ceiling of 32,000 cells.

Verification
------------

The link with credits, both queues and the commit handshake, and the grant, scoreboard and read-modify-write
pipeline, are model-checked in Murphi before their RTL (:doc:`models`). The top-level testbench is written from
:doc:`interface` by someone other than the RTL's author. It includes a sustained workload, in which every context
runs an interleaved strided stream, for the throughput of at least 2.6 accesses a cycle and the activity for power.
In that workload the six contexts walk 128-bit elements at strides of 1, 3, 5, 7, 1 and 3 16-byte words from start
banks 0, 2, 5, 8, 10 and 13 (contexts 0 to 5 respectively), and contexts 0 and 2 read on ``core_rd0``, 1 and 3 on
``core_rd1``, and 4 and 5 write on the core write port.
:doc:`checks` describes the project's own checks beside the sign-off, and :doc:`design_review` lists the review's
findings and the test or run that covers each.

Late change
-----------

The ECO revision makes the write picker grant the ingress stream ahead of core writes while the ingress queue is
nearly full, as :doc:`interface` specifies under Scheduling. It adds about 60 gates and two flops inside the scheduler loop. The partitions, their abstracts
and the top's clock tree stay as routed, at most 300 top cells are added or moved, and the new flops join existing
clock leaves and scan chains. Closure keeps setup slack on the write picker for the extra stage, and spare cells are
placed in the scheduler's region from the first full layout. The ECO is a script on the routed database, with its
RTL change as a patch in ``eco/``. The script routes every signal net of the top again in detail, each unchanged
net on the base's own global route, and keeps the clock nets' wires, because the change's nets did not converge
when routed among the kept signal wires.

Changes from the architecture plan
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - change
     - reason
   * - per-context ready vectors
     - ``core_wr_ready`` and ``core_start_ready`` have one registered bit for each context. A single registered
       ready cannot answer for separate write buffers, and one that decoded ``core_wr_ctx`` would be combinational
       from a late core input.
   * - bank hold
     - A read stream that stays in one bank could starve a write to that bank without limit. A bank that a read
       took from an otherwise eligible write is held against reads until the write is granted, and only while
       that write has its data.
   * - combined reset
     - The plan cleared the handshake and the credit counters only while both resets were asserted, but the two
       domains could disagree on that and create a false commit. One combined reset input, synchronised in each
       domain, settles it (the design review, DR-1).
   * - synchronous reset assertion
     - The plan gated the readies with the synchroniser's asynchronous output (the design review, DR-8).
       Asynchronous assertion reaching synchronous logic could corrupt state that survives a reset of one domain.
       Two plain stages follow the synchroniser, the readies drop at the first and the logic resets at the second.
   * - credits counted when driven
     - Gating ``fabric_in_credit`` at reset destroyed a credit that was no longer counted, and the egress counter
       spent a credit on a wavelet that the reset removed. A credit now counts as returned only when it is driven,
       and an egress credit is spent only when a wavelet is driven. The egress counter also counts the credits
       returned during a reset of ``rst_n`` alone, which the link model showed would otherwise be lost.
   * - handshake waits for the ring domain
     - After the combined reset the ``clk`` side of the commit handshake waits until the ring domain has left it,
       because the link model found a commit performed that the ring never issued.
   * - own reset covers the combined reset
     - The link model found a short combined reset that cleared the credit counters without flushing the ingress
       queue, which left the sender with too many credits.
   * - unrouted colors discarded
     - A wavelet with an unrouted color would block the ingress link for good. It is discarded at the head, its
       credit is returned and the sticky bit UNROUTED is set.
   * - egress color in the descriptor
     - The plan gave no source for the color of an egress wavelet. Word 5 of the descriptor carries it.
   * - return groups ORed
     - Each partition drives zero data while a return slot is not valid, so the top ORs the eight groups before
       its return register instead of selecting among them, which shortens the return path in cycle 4.
   * - return buffer depth 8
     - The plan asked for 6 entries or more. The reasons for 8 are given under Pipeline.
   * - ``CONTEXTS`` = 6
     - The plan expected 8. The top's own logic came to 33,178 cells at 8, and 6 is the allowed value nearest the
       estimate of 16,000 cells.
   * - 4 scan chains per partition
     - The plan set 3 from an estimate of 770 flops. The partition's first synthesis has 1,517, and 3 chains
       would exceed 500 flops each.
