Gossamer-SAR design review
==========================

The architecture plan was reviewed before design work by reviewers who had no part in it, and a second review
worked further cases through the plan. Every finding below was fixed in the specification (:doc:`interface` and
:doc:`plan`) unless the table says otherwise. The last column names the bench run (``+test=NAME`` of the top-level
testbench in ``tb/``), the Murphi model (``model/``, described in :doc:`models`), the project's own check
(``scripts/``, described in :doc:`checks`) or the flow run (``runs/``) that covers the finding. What is marked
open has no such test or run in the repository yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A reset of one domain alone clears one commit toggle, so the other side performs a commit of zeros, or
       replays a commit from half-rewritten staging.
     - serious
     - Toggles, their synchronisers and the staging clear only on the combined reset. A pending commit completes
       exactly once.
     - ``model/fabric_link.m``; bench runs ``reset_main``, ``reset_ring`` (combined_reset_short_overlap)
   * - DR-2
     - After ``rst_n`` alone, reissuing 64 ingress credits overruns the queue and reissuing none loses the credits
       of the flushed wavelets.
     - serious
     - Egress credit and ingress credits-owed counters clear only on the combined reset. Every flushed or dropped
       wavelet owes a credit.
     - ``model/fabric_link.m``; bench run ``reset_main``
   * - DR-3
     - Clock gates inserted by synthesis gate out the synchronous reset, so a context stays active through reset,
       and a gate whose enable is 0 stops scan shift.
     - serious
     - Gates instantiated through ``clock_gate`` with the reset in the enable and ``scan_en`` on the test enable.
       Synthesis inserts none.
     - bench runs ``reset_main``, ``reset_ring`` (netlist runs open); ``scripts/scan_shift_sim.sh``
   * - DR-4
     - A bank held busy one pick too long caps eight interleaved column walks at 2.5 accesses a cycle.
     - serious
     - A read or full write holds its bank for exactly the next pick, an element write for the next two.
     - ``model/grant_pipeline.m``; bench runs ``workload``, ``elements`` (element_write_then_read)
   * - DR-5
     - With one return entry reserved per element, a packed read walk fills the buffer before its first operand
       completes and deadlocks.
     - serious
     - Only the grant that starts an operand reserves an entry.
     - bench runs ``elements``, ``stall``
   * - DR-6
     - The partition outline was sized from an estimate, and at 52% the plan's own count leaves 8.5 um above the
       banks, too little for two 40 um channels.
     - serious
     - Outline sized from the partition's first synthesis, with the channels re-planned.
     - ``runs/bank_group-synth-1.rst``, ``runs/bank_group-place-1.rst``; ``scripts/check_floorplan.tcl``
   * - DR-7
     - A single port group at the east end needs about 450 east-west wires above the banks, 114% of the M4
       tracks there.
     - serious
     - One port group above each pair's channel, with buses entering vertically.
     - ``runs/bank_group-place-1.rst`` (global route, overflow 0); detailed route open
   * - DR-8
     - ``rst_n`` falls mid-cycle, a registered ready stays high to the next edge, and a start is lost in the reset.
     - moderate
     - Readies and the ingress credit drop at the first stage after the reset synchroniser (R2-4).
     - bench run ``reset_main``
   * - DR-9
     - A fabric walk of 128-bit elements reserves one egress place per grant but needs four wavelets.
     - moderate
     - A fabric endpoint with elements wider than 32 bits is an illegal descriptor.
     - bench run ``illegal``
   * - DR-10
     - A one-entry write buffer with a registered ready takes an operand every second cycle.
     - moderate
     - Two entries per context, ready registered.
     - bench run ``peak``
   * - DR-11
     - Two walks ending in one pick share one ``core_done`` report, so one completion is lost.
     - moderate
     - A done-pending bit per context, reported round-robin.
     - bench run ``links``
   * - DR-12
     - 7 top chains cannot hold 4,650 flops, and 12 chains per partition put 24 scan pins into a frozen abstract.
     - moderate
     - Chain counts set from flop counts: 4 per partition for its 1,517 flops, and 1 on ``ring_clk`` at the top.
       The top's ``clk`` count follows its synthesis at 6 contexts, because 14 chains held 540 flops at 8.
     - ``scripts/chain_check.sh``, ``scripts/scan_shift_sim.sh``
   * - DR-13
     - A late read ready that enters ahead of three serial pickers leaves about 590 ps for 23 gate levels.
     - moderate
     - Read and write picks and the next loop state computed for the four ready combinations and selected by the
       readies; the write pick computed for each possible slot 0 context beside the slot 0 pick.
     - ``scripts/trace_compare.sh`` (``make trace``); placed timing open
   * - DR-14
     - A partition IR run fed over whole straps misses the drop along them, so both levels pass while the total
       exceeds 3%.
     - moderate
     - The partition's IR run is fed only at the top's via-stack points.
     - open (``signoff`` ir with ``power.sources``)

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - One registered ``core_wr_ready`` cannot tell whether the context named in the same cycle has room in its
       own write buffer.
     - serious
     - ``core_wr_ready`` and ``core_start_ready`` carry one registered bit per context.
     - bench runs ``workload``, ``peak``
   * - R2-2
     - A read walk that stays in one bank keeps a write to that bank waiting without limit.
     - serious
     - A bank taken by a read from an otherwise eligible write is held against reads until the write is granted,
       and only while that write has its data.
     - ``model/grant_pipeline.m``; bench runs ``latency`` (hold_pass_over), ``fabric`` (hold_reroute)
   * - R2-3
     - The two domains can disagree on whether both resets were asserted, which gives a false commit.
     - serious
     - One combined reset, low only while both inputs are low, into a reset synchroniser in each domain, with
       minimum pulse widths stated. The ``clk`` side of the handshake also waits until the ring domain has left
       the combined reset, and each domain's own reset covers the combined one.
     - ``model/fabric_link.m``; bench runs ``reset_main``, ``reset_ring`` (combined_reset_short_overlap)
   * - R2-4
     - Asynchronous reset assertion reaching synchronous logic can corrupt state that must survive, such as the
       credits-owed counter.
     - serious
     - Two plain flops after the synchroniser, readies dropped from the first, logic reset from the second.
     - ``model/fabric_link.m``; bench run ``reset_main``
   * - R2-5
     - Gating ``fabric_in_credit`` at reset destroys a credit that is no longer counted, and egress spends a credit
       on a wavelet that the reset removes.
     - serious
     - A credit counts as returned only when driven, and the egress counter is decremented only when a wavelet is
       driven.
     - ``model/fabric_link.m``; bench runs ``reset_main`` (rst_n_credit_edges, egress_credit_in_reset),
       ``fabric``
   * - R2-6
     - A wavelet with an unrouted color blocks the ingress link.
     - serious
     - Discarded at the queue head, its credit returned, sticky status bit UNROUTED set.
     - ``model/fabric_link.m``; bench run ``fabric`` (unrouted_discard)

Scheduler pointer correction
----------------------------

The correction after the freeze that stops both scheduler pointers at the first ready context (:doc:`plan`,
Correction after the freeze: scheduler pointers) got the same review, against the rule and the bounds of
:doc:`interface` (Scheduling, Pointer moves and wait bounds). The cases were run on bench variants that are not in
the repository. The timing figures come from the top's synthesis with the partition as a black box (``make
gossamer-synth-early``), timed by OpenSTA at SS with ideal clocks and no wires, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-1
     - Four read walks, each in four banks of its own, run on contexts 0 and 1 (``core_rd0``) and 2 and 3
       (``core_rd1``) with the readies high. Slot 0 moves the pointer by one context a pick, and slot 1 always
       goes to the first context after slot 0 on the other port, so in every four picks contexts 0 and 2 are
       granted three times and contexts 1 and 3 once. Of the first 24 operands of each port, 18 are context 0's
       (2's) and 6 are context 1's (3's). The frozen RTL gives 12 and 12 (13 and 11). With three walks, as in
       ``read_rotation``, ``core_rd0`` splits 2 to 1. The waits stay within 17 picks, but the ready contexts of
       one port do not take turns, which the requirements (Function) ask for.
     - moderate
     - The read pointer moves to the first ready context from the pointer that neither slot granted, or past slot
       0 when the two slots took every ready context, in both loops and the models. The case gives 12, 12, 13 and
       11 operands of 24. Scheduling states the share as one grant in every max(k0, k1, k0 + k1 - 2) picks for
       walks that are eligible at every pick, and that the split inside the port with fewer walks can be uneven
       (3 to 1 for four walks and two). A second pointer for slot 1 did no better in a model of the pick.
       ``read_from`` arrives at 797 ps (773 ps), and the top grows by 1,234 cells.
     - bench run ``latency`` (``read_share``: 18 arrangements with two walks a port, which fail on the earlier
       rule with 18, 6, 18 and 6 operands and a gap of 4 picks, and 12 with three walks on one port beside the
       other port stalled; ``read_rotation``)
   * - SP-2
     - ECO revision. A core write walk of whole words and the ingress walk of 32-bit elements both step through
       bank 6 (stride 256), and the sender keeps the ingress queue above 48 wavelets. The ingress walk is granted
       at every third pick, and its element write keeps bank 6 busy in the two picks between, so the core walk is
       never eligible. Its operands were taken up to 568 cycles apart, against 5 in the base revision. The ECO text
       of Scheduling leaves out only the picks at which the ingress walk goes ahead of an eligible context, so the
       picks that count pass 29 after about 45 picks and the stated bound cannot be relied on.
     - moderate
     - The ECO text of Scheduling now states that a core write in a bank that the ingress walk writes has no wait
       bound while the level is at or above 48, and that its bound of 29 picks counts from the pick at which the
       level falls below 48, starting again if the level comes back to 48.
     - ECO bench run ``fabric`` (``ingress_bank_wait``: 80 ingress elements and a core write walk in bank 6, longest
       wait 99 picks, 4 picks after the level fell below 48; with the priority level moved to 32 in the RTL it
       fails at 50 picks)
   * - SP-3
     - Bounds recomputed for ``CONTEXTS`` = 6: 3 x 6 - 1 = 17 and 5 x 6 - 1 = 29. With the pointer at it, a ready
       read waits for at most the two busy picks of an element write and is granted at the third pick. A write can
       also meet a read that takes the bank and sets the hold, then that read's busy pick, and is granted at the
       fifth. A context that the pointer has just passed is reached after the five other positions.
       ``read_rotation`` gives 2 picks and ``write_rotation`` 5, and a search over a model of the pick rules, with
       walks on fixed bank patterns that start and receive write data at any pick, reached 12 picks for a read
       and 24 for a write.
     - none
     - None. Note that the sentence on the other positions holds for contexts that are ready when the pointer
       reaches them. A context that becomes ready while the pointer waits at it was covered by the search only,
       not by the argument.
     - bench run ``latency`` (``read_rotation``, ``write_rotation``)
   * - SP-4
     - Grant pipeline model. With two contexts, the context after the granted one is the only other context, so
       the stop at the first ready context never puts a pointer anywhere other than past the grant, and the model
       cannot show the rule failing. :doc:`models` says that these cases need a third walk and that the run with
       the frozen rule was stopped in its liveness phase.
     - none
     - None, because the coverage is stated as it is. The bench cases fail on the frozen RTL, where
       ``read_rotation`` reports a wait of 30 picks against the bound of 17.
     - bench run ``latency`` (``read_rotation``, ``write_rotation``)
   * - SP-5
     - Timing of the loop. The read pointer no longer waits for slot 1, and its select compares slot 0 with the
       first ready context, which is picked beside slot 0 from the same pointer. The write pointer adds a compare
       beside the move past the grant and one 2:1 select after the write grant. The worst path into
       ``write_from`` arrives at 843 ps (840 ps frozen), level with ``bank_count`` at 844 ps (860 ps) and
       ``bank_open`` at 844 ps (848 ps). ``read_from`` arrives at 773 ps (789 ps). The top grows by 383 cells to
       37,528.
     - none
     - None. The pointer paths are no longer than the paths into the bank state.
     - open: placed timing of the top from the corrected RTL
   * - SP-6
     - Cases with no fault. A reset of ``rst_n`` alone in mid-walk sets both pointers to context 0 and clears the
       counters, holds and contexts, so no context is ready at the first pick after it, and ``ring_rst_n`` alone
       does not reach the scheduler. A read in a bank held for a write, and a fabric read without egress room,
       are not ready, so the pointer passes them and their wait starts again when they become ready.
     - none
     - None.
     - bench runs ``reset_main``, ``reset_ring``, ``latency`` (``hold_pass_over``)


Review of the changes after the RTL freeze
------------------------------------------

The three changes made after the freeze at d85ccd1 were reviewed in the same way: the request registers per
partition and the dropped resets of the request fields, write data and return tags (b567a79), the reset-seen flag
that arms the partition's one-access-a-bank assertion (bf080e5), and the rule for a route commit that meets a
waiting head wavelet (50e2dab). Rows whose fix reads "none" record a case that was worked through and holds. RC-1
and RC-2 were fixed in the plan afterwards.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RC-1
     - The plan says that each copy of the request registers can be placed beside its partition's port groups.
       This holds for the north row only. ``u_bank_group_2`` and ``u_bank_group_3`` have their pins at
       y = 102.5 um, the channels carry soft placement blockages, and the nearest place for a top register is the
       band at y = 211.9 um, 109 um away, as before the change. The -223 ps flat path that the change was made
       for ends in ``u_bank_group_3``. The late write pick (``write_selected``), the last net of the -118 ps path
       at SS, now drives four registers in place of one, and they are meant to be placed apart.
     - moderate
     - The plan now says that only the north row's copies stand beside their port groups, and that the south
       row's stand at the band's south edge above the central channel, where their gain is the two-pin net. The
       top was placed on the new RTL before its third layout pass: the write pick into the copies is the worst
       path at global route (-85.8 ps, ``u_request_path.g_partition[0].write_row[0]``, before repair).
     - top placement and global route of the third pass; flat timing on its final database
   * - RC-2
     - The plan now says that every control register has a synchronous reset, apart from the data registers
       that it lists. ``in_valid`` and ``credit_pending`` of ``fabric_port`` and ``entry_clear`` of
       ``return_buffer`` are control registers without one. Each is harmless (``in_valid`` reaches the queue
       only through ``~srst``, ``credit_pending`` is cleared through ``port_enable`` early in every
       reset, and ``entry_clear`` is 0 after the last reset cycle), but the rule as written is false.
     - minor
     - The plan (Resets) names these registers and why they need no reset.
     - ``scripts/four_state_sim.sh`` (0 unknown control outputs)
   * - RC-3
     - One copy of the request registers loads a value that another copy does not, so two partitions see
       different requests in one cycle.
     - none
     - None. The four copies load the same next-state nets in the same cycle, their valid bits share ``srst``,
       and none is clock-gated. The top's synthesis keeps 4 x 194 flops, and the four flops of a field bit share
       one D net. ``TOP_CHAINS`` of 16 gives 15 ``clk`` chains of about 484 flops, and chain 15 is the
       ``ring_clk`` chain in both SDCs, the scan stitching and the ECO edit.
     - ``make trace`` (12 of 12 equal); ``make bench`` (16 of 16); ``make eco-bench``
   * - RC-4
     - The partition's request stages load the fields during their own reset (gate enable ``req_valid | srst``),
       so after a reset ``access_bank``, ``access_row``, ``request_size`` and the write data are unknown where
       they were zero. A consumer that reads them without the valid bit would pass X to a bank or to a control
       output.
     - none
     - None. Every consumer is qualified by its valid bit: the bank hits, ``element_write``, the read element
       (``align_valid``) and the bank write enables. In scan capture these registers are plain scan flops. The
       four-state simulation has no unknown control output in 744 ``clk`` cycles on the RTL and on the top's
       synthesized netlist of b567a79 with the partitions' RTL.
     - ``scripts/four_state_sim.sh``, with and without ``--netlist``
   * - RC-5
     - From a random start the partition's ``srst`` reads 1 at the first edge, which arms the check, and 0 at
       the next two, while the top is not yet in reset and its request registers hold picks made from random
       state. The flag could also remain in the netlist, or its ``initial`` statement could reach the
       equivalence checks.
     - none
     - None. The arming edge clears every valid register of the partition. A bench copy built with random
       register starts (Verilator ``--x-initial unique``, the reset synchronisers cleared at time 0 as the
       netlist models do) fired the assertion in none of 24,000 starts of ``test=ring``, and without the clearing
       in none of 492 starts of all twelve runs. The same copy with the old ``!srst`` guard fails 72 of 108 runs
       at the first edge. The flag has no reader in synthesis: the partition's synthesized netlist has 1,517
       flops and no ``reset_seen``. A reset of ``rst_n`` alone leaves the flag set and turns the check off only
       while the partition's ``srst`` is high.
     - gate-level simulation of the top (rerun open); bench run ``reset_main``
   * - RC-6
     - A route commit meets the waiting head wavelet of its color in the cycle of a write grant of that head,
       of the head's arrival in a slot, of a discard, or of a reset.
     - none
     - None. The pop and the table write take the same edge, so a granted write follows the old entry. An
       arriving wavelet and the held slots both take the written entry at that edge. A discard in the cycle of
       the write uses the old entry. A commit is not performed while ``srst`` is high, so it reaches the table
       in the first cycle after the reset, when the queue is empty. A discarded head owes its credit like any
       other.
     - bench run ``fabric`` (both route commit cases at the waiting head); ``make eco-bench``

Review of the fourth correction
-------------------------------

The fourth correction after the freeze (:doc:`plan`, Correction after the freeze: bank hold, ingress release and
ring reset) was reviewed against :doc:`interface` (Scheduling, Resets, First transfer after a reset): the hold rule
of both loops (cf70027), the ingress wavelets judged by the reset of their own cycle (efb7756), the ring domain's
own reset stage behind the combined synchroniser (a04dace), and the ECO revision's rule that a pick granting the
ingress walk at the priority level ends every hold. Cases marked as variants were run on bench copies that are not
in the repository. The timing figure comes from a synthesis of ``fabric_port`` alone (Yosys, ASAP7 RVT at SS,
ideal clock, no wires), timed by OpenSTA, and is an estimate. RD-1 is open.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RD-1
     - ECO revision. The ingress walk (context 1) writes 8-bit elements in bank 0 only (base 0x9000, 64 elements at
       stride 256, then 8 at stride 1), and the sender sends while it holds a credit, so the queue holds 62 or more
       wavelets throughout. Its element writes keep bank 0 busy for two picks, so it is granted at most at every third
       pick. A core write walk of whole words (context 0, base 0xC0C0, stride 256) and a read walk on ``core_rd0``
       (context 2, base 0x00C0, stride 256) share bank 12, and the core keeps write data present. The read takes bank
       12 and sets the hold. Every ingress grant ends it, also at a pick at which bank 12 is busy and the core write
       could not be granted, and the read takes bank 12 again at its next free pick. The read's cycle of two picks and
       the ingress walk's of three lock, so that no pick finds bank 12 free and held while the ingress walk is not
       eligible. In a window of 300 cycles the core walk took 0 operands and the read 100, and the ingress walk
       returned 106 credits from its start to the end of the window. With the clear of the holds removed, the same
       case gives 21 core operands and 120 read operands. The core walk stays stopped for as long as the sender holds
       the level up, although two of every three write picks go unused and the ingress walk never writes bank 12. The
       ECO text of Scheduling gives the ingress walk's use of every write pick and of its own bank as the reason for
       the missing bound, which does not apply here, and the requirements (Late change) ask only that the next write
       grant go to the ingress stream ahead of core writes.
     - moderate
     - Open. The clear cannot simply be dropped: without it the read in ``priority_hold`` took no operand in 300
       cycles. The rule must let the core write take a free pick of its bank that the ingress walk cannot use,
       and still let the read reach the bank.
     - open (variant of ``priority_hold`` with the ingress walk in one bank); ECO bench run ``fabric``
       (``priority_hold``) for the read side
   * - RD-2
     - A write that is ready and waits on a bank that reads keep taking. The hold is set when a read takes the
       bank from the eligible write, and it is kept while that write stays ready, because the keep term reads
       the readiness of every write context at the pick. It ends only at a write grant to the bank, which is the
       case that the bound of 29 picks already counts, or when no ready write has the bank, and then the waiting
       write is not ready and its wait starts again. A hold that outlasts its write's data by one pick costs the
       read one pick.
     - none
     - None. The bounds of Pointer moves and wait bounds stay as stated.
     - bench run ``latency`` (``hold_pass_over``, ``write_rotation``); ``model/grant_pipeline.m`` (bounded wait
       of a ready context); ``make trace`` (the ``latency``, ``reset_main`` and ``fabric`` runs were compared
       and are equal)
   * - RD-3
     - A read starved by a hold whose write lost its data. On the old rule the bench case ``hold_reroute``
       fails in every one of the 16 banks, with the read waiting 80 to 141 cycles (19 errors). On the new rule
       the read's longest gap is 5 cycles in every bank. A ready write on a held bank that is free is eligible,
       because no read can take a held bank, so it is granted within the round-robin order and the hold ends.
     - none
     - None.
     - bench run ``fabric`` (``hold_reroute``, every bank)
   * - RD-4
     - Grant pipeline model. The new check that every held bank has a write with data restates the rule, and
       the read wait bound skips every pick at which the read's bank is held, because such a read is not ready.
       The model therefore cannot show a read kept off its bank by a hold, whatever the rule.
     - minor
     - None for this change, because the bench case covers the starvation. The coverage of the model is
       narrower than the counterexample text suggests.
     - bench run ``fabric`` (``hold_reroute``)
   * - RD-5
     - Ingress credits in every release pattern: a wavelet in the cycle before ``srst`` rises (counted through
       ``in_valid`` in the first reset cycle's flush), in every reset cycle and in release cycles 0 to 3
       (counted through ``fabric_in_valid`` in its own cycle, with ``in_valid`` 0 in the next), in release
       cycle 4 (queued), and ``rst_n`` asserted again one cycle after the release. A variant sent a wavelet in
       every cycle while ``rst_n`` was held low for 1 to 8 cycles at 7 phases (35 resets). Every owed credit
       came back in order from release cycle 4 and the sender ended with 64 credits. The same variant on a
       copy whose ``in_valid`` ignores ``srst`` fails with credits that the sender never spent. A second variant
       ended the combined reset 0 to 7 cycles before ``rst_n`` rose and sent from the first cycle after
       ``both_srst``, with the same result. A wavelet in a cycle of ``both_srst`` now owes nothing, where before
       the last such cycle's wavelet was counted one cycle later. No wavelet may cross the link then (Resets).
     - none
     - None.
     - bench run ``reset_main`` (``release_cycle_wavelet``, which fails on the old ``fabric_port`` with 9 errors,
       and ``rst_n_credit_edges``)
   * - RD-6
     - Timing. ``fabric_in_valid`` (500 ps input delay) now feeds the flush sum into ``credits_owed`` and
       ``credit_pending``, where before it fed only ``in_valid``. In ``fabric_port`` alone the path takes 371 ps
       and meets 1,111 ps with 184 ps of slack after the 30 ps uncertainty. The wire from the west-edge pin to
       these registers is not in the figure.
     - minor
     - None in the RTL. The path must be checked in the top's timing.
     - open: placed timing of the top from the fourth correction's RTL
   * - RD-7
     - Unknown outputs after a reset. ``in_valid`` has no reset and now loads ``fabric_in_valid`` gated by
       ``srst``, so it is 0 from the first reset edge. The flush sum takes ``fabric_in_valid`` directly, so an
       unknown wavelet valid during a reset of ``rst_n`` alone makes ``credits_owed`` unknown, as it did one
       cycle later through ``in_valid``. The ring stage adds an AND of two cleared synchronisers.
     - none
     - None. Note that the four-state simulation holds ``fabric_in_valid`` at 0, so it does not cover the
       ingress path of a release.
     - ``scripts/four_state_sim.sh`` (0 unknown control outputs, base and ECO)
   * - RD-8
     - Ring reset against the first-transfer table. A reset of ``ring_rst_n`` alone leaves the combined
       synchroniser high. With ``rst_n`` released first, the combined synchroniser releases before the ring's
       own, which decides as before. With ``ring_rst_n`` released first or with both together, both
       synchronisers see one rise, and the domain leaves reset at cycle 4 of the later one, as the table states.
       Released on one edge, ``ring_in`` drops cycle 3 and performs 4 to 6. With the combined synchroniser
       forced one edge late it drops 3 and 4 and performs 5 and 6, and a DESC_WORD0 write or DESC_COMMIT that is
       forwarded is always performed. The stage is built like the ``clk`` domain's.
     - none
     - None.
     - ``scripts/four_state_sim.sh`` (release cases)
   * - RD-9
     - ECO revision, the rest of the hold rule. The level flag compares the count after a pop as greater than 48,
       which equals a count of 48 or more after the pop. The ingress walk's own hold is kept until its grant,
       because only that grant clears the holds. Both loops clear on the same condition (the ingress walk
       granted with the flag set).
     - none
     - None.
     - ECO bench run ``fabric`` (``ingress_priority``, ``ingress_bank_wait``, ``priority_hold`` with a longest
       read gap of 3 cycles)
