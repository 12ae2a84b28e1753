Protocol models
===============

Two Murphi models check the protocols of Gossamer-SAR before the RTL of the scheduler, the fabric port and the bank
group. ``model/fabric_link.m`` holds the fabric link with its credits and the ring commit handshake under every
reset. ``model/grant_pipeline.m`` holds the grant loop, the scoreboard and the read-modify-write pipeline, cycle by
cycle. Each is cut to the smallest size at which requests meet on one resource, and each decision that the model
needed is a named constant, so you can turn it off and see the counterexample that made it necessary.

Running the models
------------------

You need the ``rumur`` package. The models run outside CI:

.. code-block:: sh

   make model                              # both models, each limited to 300 s
   make -C model counterexamples           # each decision turned off, which must fail
   make -C model THREADS=8 all             # more verifier threads

Rumur writes a C verifier, which is compiled with ``-O2 -mcx16``. Everything is built under ``build/model/``. A
model that fails, crashes or runs past 300 s fails the target, and its log stays in ``build/model/*.log.part``.

Fabric link model
-----------------

The model holds the ``clk`` domain with both fabric links, the ``ring_clk`` domain with the staging register and
the commit request, and the reset inputs. Each rule is a clock edge of one domain or a change of a reset input, so
the two clocks interleave freely, except that at least two ``clk`` edges fall between two ``ring_clk`` edges (the
design has about nine).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - part
     - state in the model
   * - ingress
     - the sender's credit counter, the ingress queue (each entry routed or unrouted), the credits-owed counter and
       ``fabric_in_credit``
   * - egress
     - the egress queue, the egress credit counter, the neighbour's queue and the credits it owes
   * - commit
     - the request and acknowledge toggles, their two-flop synchronisers, one staging register of one bit
   * - resets
     - each ``reset_sync`` as two flops cleared at once and released at edges, ``port_enable`` and the ``srst``
       stage, and the combined reset, asserted only while both inputs are low, into one ``reset_sync`` per domain
   * - reference
     - whether a commit is pending and the staging value it carries

The environment may send a wavelet whenever the sender holds a credit, give each wavelet a routed or an unrouted
color, take the queue head for a write walk, fill the egress queue and let the neighbour drain its queue and return
credits. Reset inputs can be asserted three times in a run, in any order and at any point, and released at any
point.

The model checks the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - condition
   * - no queue overrun
     - a wavelet never arrives at a full ingress queue, and the router never drives one into a full neighbour
       queue
   * - ingress credits conserved
     - sender credits + queue entries + credits owed = credit count, in every state outside the combined reset
   * - egress credits conserved
     - egress credits + neighbour queue + neighbour credits owed = credit count, in the same states
   * - commit exactly once
     - the ``clk`` side performs a commit only while one is pending, with the staging value that was committed,
       and the ring side never issues a commit while one is pending
   * - no deadlock
     - from every state a pending commit can complete and every credit can return

Grant pipeline model
--------------------

The model steps the scheduler one cycle per rule. A context starts a read or write walk on either bank at any
time, a write walk of elements or of whole rows, and after each grant the walk moves to either bank or ends.
Write data arrives at any time and stays until it is granted. The data of an element write can also leave before
its grant, as the head wavelet of a fabric write does when a route commit hands it to another context.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - part
     - state in the model
   * - contexts
     - two, each with direction, kind of write, endpoint of a read, current bank, whether write data is present
       and the picks it has waited while ready
   * - scheduler
     - the read pointer, moved to the first ready context that neither read slot granted, the write pointer,
       moved past its grant or stopped at a ready context ahead of it, a two-bit busy counter per bank and a hold
       flag per bank
   * - read pipeline
     - the request register (cycle 1) and the bank access at the end of cycle 2
   * - write pipeline
     - cycles 1 to 4 of an element write (bank read in 2, merge in 3, bank write in 4) and the bank write of a
       full write in cycle 2
   * - memory
     - one row of two one-bit lanes in bank 0, and its reference value, which is updated at each write grant

An element write sets its lane to one and a full write clears the row, so a write that is lost or lands out of
grant order always leaves a different row.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - condition
   * - one access per bank
     - no bank is read or written twice in one cycle
   * - no stale read
     - a read returns the reference value of the row at its grant, so a read granted after an element write
       returns the written data
   * - no lost write
     - the row that an element write or full write stores equals the reference value at its grant
   * - bounded wait
     - a write with data whose bank is free at a pick is passed over at most 3 times before it is granted or its
       data leaves
   * - hold only for a write with data
     - after each pick, every held bank is the current bank of a write context that had its data at the pick
   * - bounded wait of a ready context
     - a read that stays ready waits at most 5 picks and a write that stays ready at most 9 picks, the bounds of
       :doc:`interface` for 2 contexts (3 x 2 - 1 and 5 x 2 - 1)
   * - no deadlock
     - from every state every walk can end and the write pipeline drain

What the models leave out
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - model
     - left out
   * - fabric link
     - The design has 64 credits and 64-entry queues, and the model has 2 of each and an egress queue of 1. Colors
       are reduced to routed or unrouted, and the route table and its reset are not modelled. The credit return
       delay is not modelled (a credit owed in a cycle can be returned in it). The descriptor, route and control
       commits share one staging register of one bit. Status bits crossing to the ring are left out. A
       synchroniser takes a new value at the first edge after the change, and metastability appears only as the
       order of edges and input changes. Both ends of each link are reset with the router's combined reset in the
       same ``clk`` cycles, which the integration must provide.
   * - grant pipeline
     - The design has up to 12 contexts and 16 banks of 256 rows, and the model has 2 contexts and 2 banks of one
       row, with data in bank 0 only. Endpoint room (return buffer and egress reservations) is not modelled,
       because the free choice of when a walk starts already gives every grant timing. Address generation is
       reduced to a free choice of the next bank. The return path after cycle 2, the core stall, the resets and
       the ingress priority of the ECO revision are left out. The cases that made the pointers stop at a ready
       context need three walks, so the model does not reach them. The bench cases ``read_rotation`` and
       ``write_rotation`` cover them, and the model checks the rule's bounds for 2 contexts.

Results
-------

Both models were run with ``make model``, the link model with 4 verifier threads and the pipeline model with 3.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 14 34

   * - model
     - states
     - state size
     - run time
     - result
   * - ``fabric_link``
     - 655,379
     - 69 bits
     - 91 s
     - no error found
   * - ``grant_pipeline``
     - 2,349,664
     - 136 bits
     - 204 s
     - no error found

Each decision below was found by a failing check, and ``make -C model counterexamples`` turns each one off and
requires its counterexample to come back. Every safety check and the deadlock check of the pipeline model have
been seen to fail this way. The stale-read and lost-write checks were seen to fail with the busy counter of an
element write set to 1 and the one-access check removed. The no-deadlock check of the pipeline model failed when
the hold never cleared. The liveness checks of the link model were not seen to fail, because the verifier's
liveness proof of a faulty variant runs for more than an hour.

Decisions and counterexamples
-----------------------------

Combined reset and the commit handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Constant ``HANDSHAKE_WAITS_FOR_RING``. Without it the model fails with "commit performed that was not issued".

The ring commits while ``rst_n`` is low, so the request toggle is 1 and the commit is pending. ``ring_rst_n`` is
asserted and then ``rst_n`` again, which asserts the combined reset and aborts the commit. Both inputs are
released. The ``clk`` domain leaves the combined reset two ``clk`` edges later, before the ring domain has had an
edge to clear its request toggle. The ``clk`` side samples the old request 1 against its cleared acknowledge 0 and
performs a commit of the cleared staging, which the ring never issued. The same happens after any overlap of the
two resets shorter than a ``ring_clk`` period, so the combined reset of finding R2-3 of :doc:`design_review` is not
enough as built. A minimum pulse width on each input does not help, because the inputs are independent and their
overlap can still be short.

Decision: the ``clk`` side of the handshake (request synchroniser and acknowledge toggle) is held cleared while
``both_srst`` is asserted and also while a ``sync_2ff`` on ``clk`` shows the ring domain's combined-reset
synchroniser still asserted. The ``clk`` side therefore samples the request toggle only after the ring domain has
cleared it. The credit counters leave the combined reset on the ``clk`` synchroniser alone.

Own reset during the combined reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Constant ``OWN_RESET_IN_COMBINED``. Without it the model fails with "ingress credits conserved".

``ring_rst_n`` is low and the ingress queue holds one wavelet. ``rst_n`` is pulsed low between two ``clk`` edges.
The combined reset's synchroniser asserts at once and is released two edges later. In those edges it resets the
sender to 2 credits and the owed counter to 0, while ``srst``, two plain stages behind, has not yet flushed the
queue. After release the state is 2 sender credits and 1 queue entry, and the flush that follows owes the sender a
credit that it already has.

Decision: ``srst`` is asserted in every cycle in which ``both_srst`` is, and ``port_enable`` rises only when both
the domain's own and the combined synchroniser are released. A minimum low time of 3 ``clk`` cycles on ``rst_n``
would also avoid the case, but it would make the credits depend on the board.

Credits owed and the credit pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Constant ``CREDIT_ON_PIN``. Without it the model fails with "ingress credits conserved".

The owed counter is decremented whenever it is nonzero and the logic is out of reset. At release of ``rst_n``,
``port_enable`` rises one cycle before ``srst`` falls. A wavelet that arrives in reset is owed, and in the next
cycle the pin is driven while the counter, still in reset, keeps the credit, so the sender gets it twice. At
assertion the mirror case loses a credit in the cycle in which ``port_enable`` is low and ``srst`` is not yet
asserted.

Decision: the owed counter is decremented in exactly the cycles in which ``fabric_in_credit`` is high, in reset
or not.

Egress credits during a reset of ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Constant ``EGRESS_COUNTS_IN_RESET``. Without it the model fails with "egress credits conserved".

A wavelet is driven to the neighbour and ``rst_n`` is asserted. The neighbour returns the credit while ``srst``
is asserted, a counter held in reset misses the pulse, and the link has lost a credit for good.

Decision: the egress credit counter counts every ``fabric_out_credit`` pulse, including those during a reset of
``rst_n`` alone. Only ``both_srst`` sets it to 64.

Unrouted wavelets
~~~~~~~~~~~~~~~~~

Constant ``UNROUTED_OWES_CREDIT``. Without it the model fails with "ingress credits conserved" as soon as one
wavelet with an unrouted color is discarded. The model confirms that the discard must owe a credit like a write.

Bank hold
~~~~~~~~~

Constant ``BANK_HOLD``. Without it the model fails with "write starved". A read walk on bank 0 takes the bank at
every pick at which it is free, and a waiting element write to bank 0 is never granted.

With the hold as it is specified, a write can still be passed over three times at picks at which its bank is free.
Context 1 waits with an element write to bank 0. Context 0 reads bank 0 (passed once, hold set), ends its walk,
starts a write to bank 0 and wins the write pick from the write pointer (passed twice, hold cleared by
that write grant), then starts a read of bank 0 and takes the bank again (passed three times, hold set). Context 1
is granted at the next free pick. A bound of 2 fails and a bound of 3 holds. The model keeps the rule as it is,
because a hold that outlived other contexts' writes could keep reads from the bank for as long as writes arrive.

Constant ``HOLD_NEEDS_WRITE_DATA``. Without it the hold is kept by any active write context in the bank, and the
model fails with "bank held for a write without data". Context 0 reads bank 0, context 1 has an element write to
bank 0 with its data, and the read takes the bank, which sets the hold. The write's data then leaves, and the hold
stays although no write to bank 0 can be granted, so reads of the bank wait until new data arrives. In the design
this is a route commit that hands the waiting head wavelet of a fabric write walk to another context. Decision: a
held bank stays held only while a write context that is ready (its data present) has it as its current bank.

Pointer stop at a ready context
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Constant ``POINTER_STOPS_AT_READY``. It was added after the freeze for the pointer rule of :doc:`interface`. It has
no counterexample in the model, and ``make -C model counterexamples`` does not turn it off. With the constant false
(the frozen rule), the verifier found no safety error in 1.58 million states and was stopped in its liveness
phase, because two contexts cannot make the cases that need the rule. Those cases need a third walk: two read walks
on one core port beside a read walk on the other, or two write walks in one bank beside a write walk in other banks.
The bench cases ``read_rotation`` and ``write_rotation`` fail on the frozen rule. The read rule was then changed
so that the pointer also passes the context that slot 1 took. With two contexts that change cannot show either,
because it needs two read walks on each core port, and the bench case ``read_share`` covers it. The model with the
changed rule passes in 1.58 million states.

Element write occupancy
~~~~~~~~~~~~~~~~~~~~~~~

Constant ``ELEMENT_WRITE_BUSY_TWO``. Without it the model fails with "two accesses to one bank in one cycle". An
element write granted in cycle 0 reads its bank in cycle 2 and writes it in cycle 4. With a busy count of 1, a
second element write to the row is granted at the pick of cycle 2 and reads the bank in cycle 4, so it reads the
row before the first write lands and the first write is lost. The count of 2 for an element write is needed.

Bench runs for the counterexamples
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bench case
     - what it must show
   * - ``combined_reset_short_overlap``
     - ``ring_rst_n`` low, one commit pending and in a second run an odd number of commits done, then ``rst_n``
       low for 2 ``clk`` cycles, shorter than one ``ring_clk`` period. No descriptor store or route table write
       follows the release, and BUSY is clear once the ring is out of reset.
   * - ``combined_reset_queue_full``
     - the ingress queue holds 40 wavelets, ``ring_rst_n`` is low and ``rst_n`` is pulsed low for 2 cycles. The
       sender model ends with exactly 64 credits and never sends into a full queue.
   * - ``rst_n_credit_edges``
     - owed credits pending when ``rst_n`` falls, and wavelets arriving in every cycle from release cycle 0 to 5.
       The sender receives exactly one credit per wavelet that it sent.
   * - ``egress_credit_in_reset``
     - the neighbour model returns credits while ``rst_n`` alone is low. After release the router drives up to
       64 wavelets without a further credit and never drives without one.
   * - ``unrouted_discard``
     - wavelets with colors 24 to 31 and with an invalid route among routed ones. Each discarded wavelet returns
       its credit and sets UNROUTED.
   * - ``hold_reroute``
     - a read walk streaming one bank on ``core_rd0``, a fabric write walk of one element in that bank, and a route
       commit that hands its wavelet to another context after the read has set the hold. The read keeps its
       operands coming. The case runs in each of the 16 banks.
   * - ``hold_pass_over``
     - a write walk on one bank, a read walk streaming that bank, and single-element write walks to that bank
       started by a third context. The waiting write is granted within the bound that the specification states.
   * - ``element_write_then_read``
     - back-to-back element writes to two lanes of one row, followed at once by a read of the row. Both writes
       land and the read returns them.
