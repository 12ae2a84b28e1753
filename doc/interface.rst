Gossamer-SAR interface
======================

Gossamer-SAR moves data between the processing element's 64 KiB local memory and two clients: the compute core on
the north edge and the wavelet fabric on the west edge. You program it over the register ring on the south edge. The
memory is sixteen 256x128 banks in four ``bank_group`` partitions. A walk is started by naming a context and a
descriptor. The router then walks the descriptor's four-dimensional address pattern and moves one element per grant.

This document gives everything that can be seen at the ports and registers of the top level ``gossamer`` and of the
partition ``bank_group``. ``CONTEXTS`` is the number of stream contexts and ``CTX_W`` is ``$clog2(CONTEXTS)``. Both
are set in ``rtl/gossamer_pkg.sv``. A cycle is a ``clk`` cycle unless a ``ring_clk`` cycle is named, and a transfer
in cycle n is sampled at the rising edge that ends cycle n.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 12 56

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - main clock and its active-low reset, asynchronous to ``ring_clk``
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - register ring clock and its active-low reset
   * - ``core_start_valid``
     - in
     - 1
     - start request
   * - ``core_start_ctx``
     - in
     - ``CTX_W``
     - context to start
   * - ``core_start_desc``
     - in
     - 6
     - index of the walk's first descriptor
   * - ``core_start_ready``
     - out
     - ``CONTEXTS``
     - registered; bit c is high while context c is idle
   * - ``core_done_valid``
     - out
     - 1
     - one pulse for every walk that ends
   * - ``core_done_ctx``
     - out
     - ``CTX_W``
     - context whose walk ended
   * - ``core_rd0_valid``, ``core_rd1_valid``
     - out
     - 1
     - registered; the head operand of the port's return buffer is complete
   * - ``core_rd0_ready``, ``core_rd1_ready``
     - in
     - 1
     - core accepts the operand
   * - ``core_rd0_data``, ``core_rd1_data``
     - out
     - 128
     - operand
   * - ``core_rd0_ctx``, ``core_rd1_ctx``
     - out
     - ``CTX_W``
     - context that the operand belongs to
   * - ``core_rd0_last``, ``core_rd1_last``
     - out
     - 1
     - operand holds the final element of the walk
   * - ``core_wr_valid``
     - in
     - 1
     - write operand offered
   * - ``core_wr_ctx``
     - in
     - ``CTX_W``
     - context that the operand is for
   * - ``core_wr_data``
     - in
     - 128
     - operand
   * - ``core_wr_ready``
     - out
     - ``CONTEXTS``
     - registered; bit c is high while context c's write buffer will have room
   * - ``fabric_in_valid``
     - in
     - 1
     - ingress wavelet, sent only while the sender holds a credit
   * - ``fabric_in_data``
     - in
     - 32
     - ingress wavelet data
   * - ``fabric_in_color``
     - in
     - 5
     - ingress wavelet color
   * - ``fabric_in_credit``
     - out
     - 1
     - one pulse returns one ingress credit to the sender
   * - ``fabric_out_valid``
     - out
     - 1
     - egress wavelet, driven only while the router holds a credit
   * - ``fabric_out_data``
     - out
     - 32
     - egress wavelet data
   * - ``fabric_out_color``
     - out
     - 5
     - egress wavelet color
   * - ``fabric_out_credit``
     - in
     - 1
     - one pulse returns one egress credit to the router
   * - ``ring_in_valid``, ``ring_in_write``
     - in
     - 1
     - ring transaction in, on ``ring_clk``
   * - ``ring_in_addr``
     - in
     - 16
     - hop count [15:10] and register word address [9:0]
   * - ``ring_in_data``
     - in
     - 32
     - write data, or read data of a response
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_addr``, ``ring_out_data``
     - out
     - 1, 1, 16, 32
     - registered ring transaction out, on ``ring_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift controls, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - scan chains (``SCAN_CHAINS``): 16 of the top and 4 of each partition

Every core and fabric port is on ``clk``. A transfer on a valid/ready pair happens in a cycle in which both are
high.

Memory addressing
-----------------

A byte address has 16 bits. Bits [3:0] select the byte in a 128-bit row, bits [7:4] the bank and bits [15:8] the
row. Bank bits [3:2] select the partition (``u_bank_group_0`` to ``u_bank_group_3``), bit [1] the pair inside it (0
west, 1 east) and bit [0] the bank inside the pair. Consecutive 16-byte words therefore fall in consecutive banks.
Byte b of a row, of an operand or of a wavelet is bits [8b+7:8b], and an element of S bytes at byte lane L occupies
bits [8(L+S)-1:8L], with its least significant byte at the lowest address.

Descriptors
-----------

The descriptor store holds 64 descriptors of 256 bits. Its fields follow the descriptor of the "Programmable
Pattern-based Memory Controller" reference (command, address, stride, stream size), extended to four dimensions and
given a link for tiled walks. You write a descriptor over the ring as eight 32-bit words, where word k is bits
[32k+31:32k].

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - word
     - bits
     - field
   * - 0
     - [15:0]
     - base byte address
   * - 0
     - [18:16]
     - element type: 0 to 4 for elements of 8, 16, 32, 64 and 128 bits
   * - 0
     - [19]
     - direction: 0 read (memory to endpoint), 1 write (endpoint to memory)
   * - 0
     - [21:20]
     - endpoint: 0 core read port 0, 1 core read port 1, 2 core write port, 3 fabric
   * - 0
     - [22]
     - link valid
   * - 0
     - [28:23]
     - index of the linked descriptor
   * - 1
     - [10:0], [26:16]
     - lengths 0 and 1, in elements
   * - 2
     - [10:0], [26:16]
     - lengths 2 and 3
   * - 3
     - [15:0], [31:16]
     - strides 0 and 1, signed, in bytes
   * - 4
     - [15:0], [31:16]
     - strides 2 and 3
   * - 5
     - [4:0]
     - egress color, used by fabric read walks only

All other bits are reserved. Write them as zero. The router ignores them.

Walks
~~~~~

The element size S is ``1 << type`` bytes. Dimension 0 is innermost. Index i0 counts from 0 to length 0 minus 1 and
wraps into i1, and so on out to i3. The element address is base + i0 * stride 0 + i1 * stride 1 + i2 * stride 2 + i3
* stride 3, modulo 2^16, and a descriptor moves length 0 * length 1 * length 2 * length 3 elements. Because a legal
base and every legal stride are multiples of S, an element never crosses a row. Elements are moved in walk order,
one per grant.

When the last element of a descriptor with its link valid is granted in cycle g, the context loads the linked
descriptor as at a start. It makes no request in cycles g+1 and g+2, and the first element of the linked descriptor
can be granted in cycle g+3. The linked descriptor's own direction and endpoint apply from then on. A descriptor may
link to itself, which gives a walk that only a reset of ``rst_n`` ends. The walk ends with the last element of a
descriptor whose link is not valid.

Illegal descriptors
~~~~~~~~~~~~~~~~~~~

A context checks every descriptor as it loads it, at the start and at each link.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - illegal when
     - reason
   * - any length is 0 or above 1024
     - outside the walk counters
   * - type is 5, 6 or 7
     - no such element size
   * - base or any stride is not a multiple of S
     - an element would cross a row
   * - direction read with endpoint 2
     - the write port carries no read data
   * - direction write with endpoint 0 or 1
     - the read ports carry no write data
   * - endpoint 3 with type 3 or 4
     - a wavelet carries at most 32 bits

A context that loads an illegal descriptor makes no access for it and ends its walk there, and a link in it is not
followed. The walk's end is reported on ``core_done`` as usual, and the sticky status bit ILLEGAL is set. Accesses
made for earlier descriptors of the same walk stand. An illegal linked descriptor is found after the previous
descriptor's final operand was issued, so no operand of such a walk carries ``core_rdN_last``.

Starting and ending a walk
--------------------------

A start transfers in a cycle in which ``core_start_valid`` and ``core_start_ready[core_start_ctx]`` are both high,
so at most one walk starts a cycle. A start whose ``core_start_ctx`` is ``CONTEXTS`` or more never transfers. Bit c
of ``core_start_ready`` is high while context c has no walk, no completion waiting to be reported and no descriptor
load waiting. After a start in cycle n the bit is low from cycle n+1 on. It is high again, and the context can be
started again, in the cycle after ``core_done_valid`` reports the context.

The descriptor store reads the descriptor in cycle n+1 and the context checks it in cycle n+2. The context can be
granted from cycle n+3 on. On an idle router the first grant therefore comes exactly 3 cycles after the start
(``START_TO_GRANT``), and the first operand of a read walk is valid at the core port 9 cycles after it. A descriptor
commit from the ring takes the store ahead of every load in its cycle, and loads are served one a cycle, round-robin
among the contexts, so either can delay a load. Route and control commits do not use the store.

A walk ends in the cycle in which its last element is granted, or in which it checks an illegal descriptor. Each
context then sets its own done-pending bit, and from the next cycle ``core_done_valid`` reports one pending context
a cycle, round-robin, with its number on ``core_done_ctx``. After a reset of ``rst_n``, this order and the order of
descriptor loads start at context 0. Up to three walks can end in one pick, and several completions can be pending,
so a walk that ends in cycle g is reported in one of the cycles g+1 to g+``CONTEXTS``. A walk started in cycle n on
an illegal descriptor is reported in cycle n+3 at the earliest. Note that the end of a read walk is reported before
its last operands have reached the core port, and the end of a write walk before its last bank write. Accesses to
one bank take effect in grant order, so a walk that you start after a ``core_done`` sees every write of the ended
walk.

Core read ports
---------------

Core read port N carries the walks whose endpoint is N. Elements are packed into 128-bit operands. With n = 16 / S
elements an operand, element k of a descriptor (k counted from 0 in each descriptor) is placed at byte lane (k mod
n) * S of operand floor(k / n). Each descriptor of a linked walk starts a new operand, and its last operand can be
partial. Unused lanes read as zero. ``core_rdN_last`` is high on the operand that holds the final element of the
walk.

Each port has a return buffer of 8 operand entries (``RET_DEPTH``). The grant that starts an operand reserves an
entry, and the operand's later elements are merged into that entry. Entries are delivered in the order in which they
were reserved, and ``core_rdN_valid`` is high while the head entry is complete. Operands of different contexts can
therefore interleave on one port, and ``core_rdN_ctx`` tells them apart. The operands of one context arrive in walk
order. An operand is valid in the sixth cycle after the grant of the element that completes it, so grant to operand
data takes 6 cycles without contention. ``core_rdN_valid`` then stays high with the same operand until
``core_rdN_ready`` is high, and the data, context and last outputs hold their values while valid is low. A port
sustains one operand a cycle while the core keeps ``core_rdN_ready`` high.

Core write port
---------------

The core write port carries the walks whose endpoint is 2, packed as for the read ports. An operand transfers in a
cycle in which ``core_wr_valid`` and ``core_wr_ready[core_wr_ctx]`` are both high, and one whose ``core_wr_ctx`` is
``CONTEXTS`` or more never transfers. You send each context's operands in walk order, one operand for every operand
of the walk. The lanes that a partial operand does not use are ignored.

Every context has a write buffer of two operands. Bit c of ``core_wr_ready`` is high while context c runs a
descriptor on the core write port and its buffer holds fewer than two operands. It is low while the context is idle,
while it loads a descriptor (a linked one too) and while it runs on any other endpoint. For a walk started in cycle
n the bit rises in cycle n+3, when the context becomes active. The two entries let one
write walk take an operand every cycle with a registered ready. Inside a linked walk, buffered operands carry over
to the next core write descriptor in order. Operands still in the buffer when the walk ends, including one accepted
in the cycle in which it ends, are discarded, so a new walk on the context never sees them.

Both readies are vectors with one registered bit for each context. The core names the context in the same cycle as
it offers a start or an operand, and a single registered ready cannot tell whether that particular context can take
it, because every context has its own state and its own write buffer. A single ready that looked at the context
number would be combinational from a core input to a core output. With the vectors the core selects its own bit, and
every ready stays registered.

Scheduling
----------

Each cycle the scheduler makes one pick. It grants at most two read elements (slot 0 and slot 1) and one write
element, against a scoreboard of the 16 banks.

A read context is eligible when its walk is on a read descriptor, its current element's bank is free, the bank is
not held for a write (below), and its endpoint has room. A core read port has room when a return buffer entry is
free or when the element merges into an operand that already holds an entry. The entry that a core transfer frees in
the same cycle counts as free. The fabric has room while fewer than 64 egress wavelets are reserved and not yet
sent, and a wavelet that leaves the egress queue in cycle n frees its place for the pick of cycle n+1.

Slot 0 goes to the first eligible read context at or after the read pointer, in context order with wrap-around. Slot
1 goes to the first eligible read context after slot 0's context whose bank and endpoint both differ from slot 0's.
The read pointer then moves as given under Pointer moves and wait bounds below.

A write context is eligible when its walk is on a write descriptor, its write data is present and its current
element's bank is free and differs from the banks of both read grants. Write data is present for a core write walk
when the buffer holds the operand that contains the element, and for a fabric write walk when the ingress queue's
head wavelet is valid and its color is routed to the context. The write slot goes to the first eligible write
context at or after the write pointer, which then moves as given below. This token passing among ready requesters
follows the arbiter of the "Programmable Pattern-based Memory Controller" reference.

Each bank has a two-bit busy counter. A read or a write of a whole 128-bit element sets it to 1 and an element write
of 8 to 64 bits sets it to 2. Otherwise it counts down to 0 each cycle, and the bank is free at a pick while its
counter is 0. A bank is therefore free again at the second pick after a read or full write and at the third pick
after an element write, which is a read-modify-write in the partition. Two accesses to one bank are never granted in
one pick.

A read walk that stays in one bank would otherwise keep a write to that bank waiting without limit. When a write
context is eligible in every respect except that a read grant of this pick took its bank, the bank is held. While a
bank is held, which takes effect from the next pick, reads of it are not eligible. A hold keeps reads off the bank
only while a write that it protects can be granted at the bank's next free pick. A held bank stays held for the next
pick when this pick granted no write to it and a ready write context (its walk on a write descriptor and its write
data present) has it as its current bank, and otherwise the hold ends. A context that is loading a descriptor, a
linked one too, is not on a write descriptor and keeps no hold. The condition is taken on the contexts' state before
the pick advances them, so a hold can outlast the data of its write by one pick, for example when a route commit
hands the waiting head wavelet to another context.

Reads alone therefore pass over a waiting write at most once for each of its elements while its data stays present.
Other write walks on the same bank can pass it more often, within the bound given below. With two contexts a write
is passed over at most 3 times at picks at which its bank is free (the grant pipeline model, :doc:`models`).

In the ECO revision the write picker also follows this rule: while the ingress queue holds 48 or more wavelets
(``INGRESS_PRIORITY_LEVEL``), the next write grant goes to the ingress stream, which is the fabric write walk bound
to the head wavelet's color, ahead of core writes. The base revision has no such priority.

Pointer moves and wait bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read context is ready when its walk is on a read descriptor, its endpoint has room and its bank is not held, so an
eligible read context is a ready one whose bank is free. A write context is ready when its walk is on a write
descriptor and its write data is present.

After a pick that grants slot 0, the read pointer moves to the first ready read context, in order from the pointer,
that neither slot granted. If the two slots took every ready read context, it moves to one past slot 0's context.
The write pointer moves after a pick that grants a write: to one past the context granted, or to the first ready
write context if one comes before it. A pointer stays where it is when its pick grants nothing. After a reset of
``rst_n``, both pointers are at context 0.

Neither pointer passes a ready context that its pick did not grant. This keeps a context that waits on a busy bank
at the head of the order. Without it, a context granted at a pick at which that bank is busy can carry the pointer
past the waiting context every time. Two read walks on one core port beside a read walk on the other port, or two
write walks in one bank beside a write walk in other banks, would then keep one context waiting for as long as the
others run. The read pointer also passes the context that slot 1 took, so that the walks of one port take turns
when slot 1 serves that port.

When every read walk is eligible at every pick, with k0 walks on ``core_rd0``, k1 on ``core_rd1`` and none on the
fabric, each walk is granted at least once in every max(k0, k1, k0 + k1 - 2) picks. With two walks on each port
that is every 2 picks, and with three on each port every 4 picks. The split inside the port with fewer walks can be
uneven within this bound: with four walks on ``core_rd0`` and two on ``core_rd1``, one of the two can take three of
every four ``core_rd1`` grants.

A wait is counted in picks from the first pick at which the context is ready to the pick that grants it (a context
granted at the first pick at which it is ready waits 0 picks), and the context must stay ready throughout.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - context
     - longest wait
     - condition
   * - read
     - 17 picks (3 x ``CONTEXTS`` - 1)
     - the core keeps the readies of the read ports in use high (a port is in use while a read walk on it runs),
       and the egress queue has room
   * - write
     - 29 picks (5 x ``CONTEXTS`` - 1)
     - none

Once the pointer has reached a ready context, the context is granted at the first pick at which its bank is free,
and for a write not taken by a read. That is within 3 picks for a read and within 5 picks for a write, which can
meet the two busy picks of an element write, then a read that takes the bank and sets the hold, then that read's
busy pick. The pointer stays at most as long at each of the other positions before it reaches the context, and it
can skip positions but never the context itself. The read condition is needed because a read context that loses its
room while the pointer waits at it leaves the pointer at a context that is not ready, which costs more picks.

Fabric links
------------

Both links carry one element per wavelet in the low S bytes of the 32-bit data. Egress wavelets have their upper
bytes zero, and ingress wavelets have them ignored. Only walks of 8-, 16- and 32-bit elements can use the fabric.

Ingress
~~~~~~~

An ingress wavelet transfers in every cycle in which ``fabric_in_valid`` is high. The sender sends only while it
holds a credit, and it holds 64 after a reset of both domains, one for each entry of the ingress queue. Wavelets are
written into the queue and leave it from the head in arrival order, at most one a cycle. A wavelet on the port in
cycle n reaches the head, and can be written or discarded, in cycle n+4 at the earliest. A head wavelet whose color
is routed to a context leaves when that context's write of it is granted. One that is routed to a context that has
no fabric write walk running waits at the head, and so does every wavelet behind it.

A head wavelet whose color has no valid route entry is discarded, and the sticky status bit UNROUTED is set. Colors
24 to 31 are never routed. Every wavelet that leaves the queue, written or discarded, owes the sender one credit.
``fabric_in_credit`` returns one credit in each cycle in which it is high, and a credit counts as returned only in a
cycle in which the port is actually driven high. The credit of a wavelet that leaves the queue in cycle n is
returned in cycle n+2 at the earliest, and owed credits are returned back to back.

The route table has 24 entries, one for each color from 0 to 23, each holding a valid bit and a context. You write
an entry over the ring (ROUTE_STAGE and ROUTE_COMMIT). A route commit for a color of 24 or more has no effect, and
one that names a context of ``CONTEXTS`` or more writes the entry as not valid. The head wavelet is routed in every
cycle in which it is at the head, by the table as it stands at the start of that cycle. A route commit therefore
also applies to wavelets already queued, and to a wavelet that waits at the head: from the cycle after the route
write, a waiting head wavelet whose entry is no longer valid is discarded like any unrouted wavelet, and one whose
entry names another context waits for that context's fabric write walk, which writes it as its next element. A
write of the head that is granted in the cycle of the route write follows the old entry.

Egress
~~~~~~

Each fabric read grant reserves one place in the 64-entry egress queue, and wavelets leave in the order of their
grants, with the color from word 5 of the walk's descriptor. The router holds 64 egress credits after a reset of
both domains. It drives ``fabric_out_valid`` only while it holds a credit and spends one for each wavelet driven.
Each cycle in which ``fabric_out_credit`` is high returns one. A fabric read granted in cycle g is driven in cycle
g+8 at the earliest, and a credit returned in cycle n can let a wavelet be driven in cycle n+4 at the earliest.
Because a wavelet is read from the queue only against a credit that no wavelet in flight to the port has taken, the
link sends one wavelet a cycle only while the router holds at least 3 credits. ``fabric_out_data`` and
``fabric_out_color`` hold their last values while ``fabric_out_valid`` is low.

Register ring
-------------

Ring transactions travel on ``ring_clk``. Every transaction that arrives on ``ring_in``, a local one too, leaves on
``ring_out`` exactly one ``ring_clk`` cycle later. The hop count in address bits [15:10] decides what this node does
with it. A local read returns the register's value in the cycle in which the transaction arrives.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - hop count
     - action
   * - 0
     - addressed to this node: the node performs the read or write and forwards the transaction with hop count
       63, with the register's value as data for a read
   * - 63
     - a response: forwarded unchanged
   * - 1 to 62
     - forwarded with the hop count decreased by one

Registers are 32-bit words at word address [9:0].

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - address
     - name
     - access
     - function
   * - 0x000 to 0x007
     - DESC_WORD0 to DESC_WORD7
     - RW
     - descriptor staging, word k at 0x000 + k
   * - 0x008
     - DESC_COMMIT
     - W
     - data [5:0] is a descriptor index: writes the staged descriptor into the store
   * - 0x010
     - ROUTE_STAGE
     - RW
     - route staging: [4:0] color, [8] valid, [19:16] context
   * - 0x011
     - ROUTE_COMMIT
     - W
     - writes ROUTE_STAGE into the route table (data ignored)
   * - 0x018
     - CONTROL_COMMIT
     - W
     - data [0] clears ILLEGAL, data [1] clears UNROUTED
   * - 0x020
     - STATUS
     - R
     - [0] BUSY, [1] MAIN_RESET, [2] ILLEGAL, [3] UNROUTED, [16+c] context c active
   * - 0x021
     - ID
     - R
     - 0x5341_0001

Other addresses and the write-only registers read as 0, and writes to STATUS, ID and other addresses are ignored.
DESC_WORD0 to DESC_WORD7 read back all 32 bits as written, reserved bits included, and ROUTE_STAGE reads back its
three fields with the other bits zero. When a sticky bit is set and cleared in one cycle, it stays set.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - STATUS bit
     - meaning
   * - BUSY
     - a commit is pending and has not yet been acknowledged by the main domain
   * - MAIN_RESET
     - the ``clk`` domain is in reset
   * - ILLEGAL
     - sticky: a context has loaded an illegal descriptor, set when the descriptor is checked
   * - UNROUTED
     - sticky: an ingress wavelet with an unrouted color was discarded
   * - active
     - context c was started and its end has not yet been reported on ``core_done``, which outside a reset are the
       cycles in which bit c of ``core_start_ready`` is low

Each status bit from the ``clk`` domain is crossed alone through a two-flop synchroniser, so a read of STATUS can
show bits of different ``clk`` cycles and lags the ``clk`` domain by the synchroniser's two ``ring_clk`` cycles. In
the first two ``ring_clk`` cycles that accept transactions after a reset of the ring domain (cycles 4 and 5 of the
release), STATUS reads MAIN_RESET as 1 and ILLEGAL, UNROUTED and the active bits as 0.

Commit handshake
~~~~~~~~~~~~~~~~

A write to DESC_COMMIT, ROUTE_COMMIT or CONTROL_COMMIT flips a request toggle, and BUSY reads as set from the next
``ring_clk`` cycle. The ``clk`` domain sees the toggle through a synchroniser, performs the commit (a descriptor
store write, a route table write or the clearing of sticky bits) in one cycle and flips its acknowledge toggle. A
commit that is pending when ``rst_n`` is asserted, or that arrives during that reset, is performed in the first
cycle after the reset ends, so BUSY stays set while the ``clk`` domain is in reset. BUSY clears when the ring domain
sees the acknowledge toggle through its own synchroniser.

The ``clk`` domain flips its acknowledge toggle at the third ``clk`` edge after the ``ring_clk`` edge that samples
the commit write (two synchroniser flops and the commit), and BUSY clears at the second ``ring_clk`` edge after that
(two synchroniser flops). Each synchroniser can take one edge more, when its first edge comes too soon after the
toggle changed. BUSY is therefore clear at most 4 ``clk`` cycles and 3 ``ring_clk`` cycles after the commit write is
sampled, outside a reset of ``rst_n`` and from the third ``clk`` cycle after the ring domain leaves a reset of both
domains. With the specified clocks the acknowledge toggle flips within 4.5 ns, before the next ``ring_clk`` edge, so
BUSY reads as set in the two ``ring_clk`` cycles after the commit write and as clear from the third.

While BUSY is set, writes to the staging and commit registers are ignored, so you must poll STATUS until BUSY is
clear before the next staging write. A commit does not clear the staging, so you can commit the same descriptor or
route again, for example to a second index. :doc:`integration` gives the programming sequence.

Resets
------

Each reset input is active low and asynchronous. Inside, every reset is asserted and released synchronously in its
own domain. A third reset, the combined reset, is asserted only while both ``rst_n`` and ``ring_rst_n`` are low.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n`` alone
     - Every walk is aborted with no ``core_done``. The return buffers, both fabric queues, the scoreboard, the
       bank holds, the done-pending bits, the route table and the sticky bits ILLEGAL and UNROUTED are cleared.
       Every flushed ingress wavelet and every wavelet that arrives during the reset owes the sender a credit, and
       these are returned after the reset. Flushed egress wavelets cost no credit. A pending ring commit is held
       and completes once after the reset. STATUS shows MAIN_RESET.
   * - ``ring_rst_n`` alone
     - ``ring_out_valid`` is low and arriving ring transactions are dropped. The staging registers and a pending
       commit are kept, and the commit completes once after the reset. The ``clk`` domain keeps running its walks.
   * - both
     - Everything is cleared, including the commit toggles and their synchronisers, the staging registers and both
       credit counters. A commit that was pending is dropped and never performed. The ``clk`` domain is in reset
       for as long as the combined reset lasts, however short the overlap of the two inputs. The sender then holds
       64 ingress credits and the router holds 64 egress credits, which requires both fabric neighbours to be in
       their own combined reset in the same ``clk`` cycles, or at least that no wavelet or credit crosses a link
       while either end of it is in reset.

When ``rst_n`` falls in cycle a, ``core_start_ready``, ``core_wr_ready`` and ``fabric_in_credit`` are low from cycle
a+1, and the logic behind them is in reset from cycle a+2. No start, write or credit therefore transfers on the
reset edge. Outputs that were already valid can still transfer in cycles a+1 and a+2: ``core_rd0_valid``,
``core_rd1_valid`` and ``fabric_out_valid`` are low from cycle a+3, and a wavelet driven in a+1 or a+2 costs its
credit. ``core_done_valid`` can still report, in cycles a+1 and a+2, walks that ended before cycle a+2, and is low
from cycle a+3. A wavelet that arrives in cycle a+1 is queued and flushed, and owes its credit like every other flushed
wavelet. The counters of credits owed and of egress credits keep counting through a reset of ``rst_n`` alone. After
a reset of ``rst_n`` the data, context and last outputs of the core read ports and the data and color of the egress
link are zero.

When ``ring_rst_n`` falls in ``ring_clk`` cycle a, transactions that arrive from cycle a+2 on are dropped, and
``ring_out_valid``, ``ring_out_write``, ``ring_out_addr`` and ``ring_out_data`` are zero from cycle a+3 until the
release.

The memory and the descriptor store keep their contents through every reset, so after power-up you must write every
descriptor that you use. An element write granted before the ``clk`` domain entered reset either lands whole or not
at all, and the rest of its row keeps its value. Which of an aborted walk's last writes land is free.

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain releases its reset through a synchroniser of two flops and two plain stages, and its logic leaves reset
in cycle 4. The readies and the ingress credit stay low until then, so no port accepts a transfer while the logic
behind it is in reset. Each domain also has its own synchroniser for the combined reset, and its logic waits for
both. When the two resolve one release on different edges, the domain leaves reset one cycle later, and the cycles
below count from the later of the two.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - port
     - reset released
     - first cycle that accepts a transfer, counting the cycle ended by the first edge that samples the reset
       input high as cycle 0
   * - ``core_start``
     - ``rst_n``
     - 4
   * - ``core_wr``
     - ``rst_n``
     - 7, for a core write walk started in cycle 4
   * - ``fabric_in_credit`` (first owed credit returned)
     - ``rst_n``
     - 4
   * - ``fabric_in`` (first wavelet queued)
     - ``rst_n``
     - 4, wavelets in cycles 0 to 3 are flushed and their credits are among the owed credits returned from cycle 4
   * - ``ring_in``
     - ``ring_rst_n``
     - 4 (``ring_clk``), transactions in ``ring_clk`` cycles 0 to 3 are dropped

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two read walks on one row
     - Never granted in one pick. Both read the same data. Which is granted first is the round-robin order and is
       free.
   * - a read and an element write on one row
     - Take effect in grant order. A read granted after the write returns the written data, and one granted before
       it returns the old data. Between different walks the grant order is free.
   * - back-to-back element writes to one row
     - Both land, in grant order. The second reads the row after the first one's bank write.
   * - a ring commit to a descriptor that a context is loading or linking to
     - The store does one access a cycle and the commit goes first. A load served before the commit's write reads
       the whole old descriptor and one served after it the whole new one, never a mix. Which one a load gets
       depends on the crossing and is free.
   * - a route commit for the color of a queued wavelet
     - The wavelet is routed by the table as it stands at the start of the cycle in which it reaches the head, and
       a route write applies from the next cycle. Seen from the ring, which entry it meets is free.
   * - a route commit for the color of the wavelet that waits at the head
     - The wavelet follows the new entry from the cycle after the route write. It is discarded if the entry is not
       valid, and otherwise written by the fabric write walk of the context that the entry names.
   * - two or three walks ending in one pick
     - Each is reported once on ``core_done``, one a cycle, in round-robin order, which is free.
   * - the ingress walk and core write walks on the write grant
     - Base revision: round-robin like any two write contexts, so the order is free. ECO revision: the ingress walk
       first at the level given under Scheduling.
   * - a start and a ring commit to its first descriptor
     - As for a link: the load gets the old or the new descriptor, never a mix.

Partition ports
---------------

The partition ``bank_group`` holds four 256x128 banks in two pairs. Each pair has its own port group, ``west_`` for
banks 0 and 1 and ``east_`` for banks 2 and 3. Both groups of a partition are driven from the
partition's own copy of the request registers, so every group sees the same request address and data, with a
valid bit of its own. Each group returns its own two read slots.

.. list-table::
   :header-rows: 1
   :widths: 38 8 10 44

   * - port (``west_`` and ``east_`` groups)
     - dir
     - width
     - function
   * - ``req_read0_valid``, ``req_read1_valid``, ``req_write_valid``
     - in
     - 1
     - request for this group
   * - ``req_*_bank``
     - in
     - 1
     - bank inside the pair
   * - ``req_*_row``
     - in
     - 8
     - row
   * - ``req_*_offset``
     - in
     - 4
     - byte offset of the element in the row
   * - ``req_*_size``
     - in
     - 3
     - element type, as in the descriptor
   * - ``req_*_lane``
     - in
     - 4
     - byte lane of the element in the operand
   * - ``req_write_data``
     - in
     - 128
     - write element at its lane
   * - ``ret_read0_valid``, ``ret_read1_valid``
     - out
     - 1
     - registered; returned read slot
   * - ``ret_read0_data``, ``ret_read1_data``
     - out
     - 128
     - registered; element at its lane, zeros elsewhere, all zero while valid is low
   * - ``clk``, ``rst_n``
     - in
     - 1
     - main clock, and the top's synchronous reset (active low, already in the ``clk`` domain)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains (``BG_CHAINS``)

Each request is registered at the partition's inputs at the end of cycle 1, counted from the grant in cycle 0. A
read clocks its bank at the end of cycle 2, moves the element from its offset to its lane, clears the other lanes
and registers the slot at the outputs at the end of cycle 3. A full 128-bit write writes its bank at the end of
cycle 2. An element write reads the row in cycle 2, merges the element from its lane into its offset in cycle 3 and
writes the row in cycle 4.

The partition takes the request fields only with their valid bit. The top loads its request registers in every
cycle and drives the fields to zero in cycles without a request of that slot. The fields have no reset, so they are
free in the cycles of a reset, in which every valid bit is low.

The partition relies on the top's scoreboard. A request to a bank comes at least 2 cycles after a read or full write
of that bank and at least 3 cycles after an element write, and no two requests of one cycle name the same bank. A
read slot's valid bit at the outputs is the request's valid bit at the inputs delayed by three cycles.
