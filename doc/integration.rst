Gossamer-SAR integration notes
==============================

You integrate Gossamer-SAR as one hardened block, ``gossamer``, with the four ``bank_group`` partitions already
placed inside it. It has two clocks, two resets and four interfaces: the compute core on the north edge, the
wavelet fabric on the west edge, and the register ring and the scan ports on the south edge. The ports and their
behaviour are specified in :doc:`interface`, and the design behind them in :doc:`plan`.

Instantiating the top
---------------------

The top has no parameters. ``CONTEXTS`` and the other sizes are fixed in ``rtl/gossamer_pkg.sv``, and the widths of
``core_start_ready``, ``core_wr_ready`` and the context ports follow from it.

.. code-block:: systemverilog

   gossamer u_router (
     .clk             (core_clk),
     .rst_n           (core_rst_n),
     .ring_clk        (ring_clk),
     .ring_rst_n      (ring_rst_n),
     .core_start_valid(start_valid),
     .core_start_ready(start_ready),
     // ... every other port by name, as listed in the interface specification
     .scan_en         (scan_en),
     .test_mode       (test_mode),
     .scan_in         (scan_in),
     .scan_out        (scan_out)
   );

Tie ``scan_en`` and ``test_mode`` low in functional operation. The core selects its own bit of each ready vector
with the context number it drives, for example ``start_ready[start_ctx]``.

Clocks and resets
-----------------

Connect ``clk`` to the processing element's main clock, which the core and the fabric links share, and
``ring_clk`` to the register ring's clock. The two are asynchronous, and :doc:`plan` gives their periods in each
mode.

Both resets are active low and may be asserted at any time, without regard to either clock. Inside, each is
synchronised to its own domain and released synchronously, so you need no reset sequencing of your own beyond the
rules below.

#. At power-up, assert ``rst_n`` and ``ring_rst_n`` together, with both clocks running. Only a reset of both
   domains clears the commit handshake and the fabric credit counters, and the fabric neighbours must then start
   with their full credit count.
#. After that you can reset either domain alone, in mid-traffic. The other domain keeps working, a pending ring
   commit completes once, and the credits of both fabric links stay correct.
#. A reset of ``rst_n`` alone aborts every walk without a ``core_done``, so the core must drop its own record of
   running walks when it resets the router.
#. Reset both domains of the router in the same ``clk`` cycles as the combined resets of its two fabric
   neighbours, or keep every wavelet and credit off a link while either end of it is in reset. The credit preset
   at each end is safe only then.

Each reset input clears its synchroniser asynchronously, and the internal reset then lasts at least two cycles
of its domain's clock however short the input pulse was. The logic handles an overlap of the two inputs of any
number of cycles, so the minimum widths below are set only to keep every pulse far above the synchronisers' own
minimum clear pulse. A runt overlap could otherwise clear the combined synchroniser of one domain and not the
other. Both clocks must run while a reset is
asserted and for five cycles of their own clock after it is released, because a domain whose own and combined
synchronisers resolve the release on different edges leaves reset one cycle later. Either clock may stop outside
a reset. A commit in flight completes once both run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - reset
     - minimum width
   * - ``rst_n`` alone
     - 2 ``clk`` cycles
   * - ``ring_rst_n`` alone
     - 2 ``ring_clk`` cycles
   * - both domains
     - both inputs low together for 2 ``ring_clk`` cycles

Supply
------

The block has one supply, ``VDD`` and ``VSS``, timed at 0.63 V (SS, 100 C), 0.7 V (TT, 25 C) and 0.77 V (FF, 0 C). Its only
supply pins are the M9 straps of its grid (1.6 um wide, in pairs every 21.6 um across the whole die), so feed it
from above on M9 or higher. Every other level of the grid (M1 and M2 rails, M5 straps, the M8 mesh and the via
stacks that join the partitions' M5 pins) is inside the block. The partitions are fed only through the top's
stacks and have no pins of their own at the chip level. Static IR drop is budgeted as 2% at the top and 1% inside a
partition. The sign-off run judges the top's drop with its supply fed over the M9 straps; the drop under the chip's
own bump pattern was not analysed, because that pattern is not known here.

Programming over the ring
-------------------------

Address each transaction to this node with hop count 0 in ``ring_in_addr[15:10]`` if the router is the first node
after the ring master, or with the number of nodes in between otherwise. The response comes back with hop count
63. To write a descriptor:

#. Write its eight words to DESC_WORD0 to DESC_WORD7 (0x000 to 0x007).
#. Write its index to DESC_COMMIT (0x008).
#. Read STATUS (0x020) until BUSY (bit 0) is clear. Writes to the staging and commit registers are ignored while
   BUSY is set, so never skip this step.

A route is written the same way through ROUTE_STAGE (0x010), ROUTE_COMMIT (0x011) and a poll of BUSY, and the sticky
bits are cleared through CONTROL_COMMIT (0x018). When BUSY clears, the commit has been performed in the ``clk``
domain, so a walk that you start afterwards loads the new descriptor. Avoid committing a descriptor that a running
walk can still load or link to, because that walk then gets either version.

Before a fabric write walk runs, route its colors to its context. Any wavelet that reaches the ingress queue's head
with an unrouted color is discarded and sets UNROUTED, which you can read in STATUS.

Hand-off views
--------------

``make views`` writes the hand-off views of both revisions from the databases that the flow and the sign-off runs
left. It starts no flow stage. The base revision comes from the flow variant ``base`` and the sign-off run in
``build/signoff/gossamer``, and goes to ``build/views/base``. The ECO revision, which adds the ingress priority of
the late change (the write grant goes to the ingress walk while the ingress queue is nearly full, as specified in
:doc:`interface`), comes from the variant ``eco`` and ``build/signoff/gossamer_eco``, and goes to
``build/views/eco``. The ECO revision changes only the top, so both folders carry the same partition, taken from
its own results and ``build/signoff/bank_group``. ``make signoff`` rebuilds every level from a clean checkout and
runs the sign-off, and ``make views REVISIONS=base`` writes one revision alone.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``gossamer.gds``, ``bank_group.gds``
     - the final layouts, the top's with the partitions merged
   * - ``gossamer.lef``, ``bank_group.lef``
     - abstracts from ``write_abstract_lef`` with the occupied layers blocked
   * - ``gossamer_slow.lib``, ``gossamer_typical.lib``, ``gossamer_fast.lib`` and the same for ``bank_group``
     - timing models, each written in an OpenROAD session of its own that reads only that corner's libraries
       and SPEF
   * - ``gossamer.v``, ``bank_group.v``
     - the netlists after routing
   * - ``gossamer_SS.spef``, ``gossamer_TT.spef``, ``gossamer_FF.spef`` and the same for ``bank_group``
     - the parasitics that sign-off extracted and timed, one file for each corner
   * - ``gossamer_func.sdc``, ``gossamer_shift.sdc``, ``bank_group_func.sdc``, ``bank_group_shift.sdc``
     - the constraints of each mode, written out by OpenSTA on the final database
   * - ``gossamer.pins``, ``bank_group.pins``
     - the signal pins of each edge in order, copied from ``handoff/``
   * - ``trace_compare.txt``
     - the report of ``make trace`` (``make eco-bench`` for the ECO revision), with the checksum of every source
       that it compared
   * - ``MANIFEST``
     - the commit, any failed check, and the size in bytes and SHA-256 of every file

The timing models are written from the functional constraints with the ``set_driving_cell`` commands left out,
because ``write_timing_model`` would otherwise add the port driver to every arc (about 25 ps). ``scan_en`` and
``test_mode`` are left free, as in the flow, so the models keep the arcs of the scan ports. The parasitics are read
before the constraints, because the constraints time the design to find the mean clock arrival.

The constraint files in ``constraints/`` source the port-budget procedures of the sign-off installation
(``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``). The written SDC files need nothing of it. Each port's budget
is written with ``-reference_pin`` on the register whose clock arrival is nearest the mean at all three corners, and
the clocks are propagated.

Before a revision passes, ``make views`` checks that:

* the pin order built from each final database equals the committed one in ``handoff/``, and the partition that
  the top places has the pins of the partition's own database;
* every net with a load has parasitics at each corner, and ``read_spef`` gives no warning;
* each written SDC reads back in a fresh ``sta`` session with the netlist and the slow libraries, with no error
  and no warning (``tests/faults/check_sdc_readback.sh`` shows the check refusing two broken copies);
* the trace comparison passed every bench run on the sources that the revision holds (``build/eco`` for the ECO
  revision).

If a source is missing, the revision is not written and every missing file is named. The other revision is still
written, and the target fails. If a check fails, the views are written, the check is listed as ``FAILED`` at the
top of ``MANIFEST``, and the target fails. The session logs are in ``build/views/logs``.

The pin order is a result of each flow run, because the IO placer orders the pins within their regions. When a
rerun moves pins, write the new order into ``handoff/`` and commit it with the run, for example::

   PIN_ORDER_ODB=build/flow/gossamer/results/asap7/gossamer/base/6_final.odb PIN_ORDER_OUT=handoff/gossamer.pins \
     openroad -no_init -no_splash -exit scripts/pin_order.tcl

Revisions
---------

Both revisions have the same ports, pin order, outline, partitions, clock tree and supply grid, and take the same
constraints. The ECO revision adds the ingress priority of the late change: while the ingress queue holds 48 or
more wavelets, the next write grant goes to the fabric write walk of the head wavelet's color, ahead of core
writes (:doc:`interface`, section Scheduling). Its gates and one flag register are added by script on the routed
base database, the flag on an existing ``clk`` leaf and in an existing scan chain. The script routes every signal
net of the top again in detail, each unchanged net on the base's own global route, and keeps the clock nets' wires
(:doc:`plan`, section Late change). The ECO revision has a
routed database that is not signed off. Software sees no new register and no new status bit. While the
level is at or above 48, a core write has no wait bound: the ingress walk takes every write pick at which it is
eligible, and its bank at every pick at which that bank is free.

Sign-off status
---------------

Neither revision passes sign-off yet. The base revision's final database is the eighth layout pass, built from
the corrected RTL (:doc:`plan`, RTL freeze) and routed with no marker; its recorded sign-off misses slack, clock and
slew limits, and the hand-off views are written from it. The ECO revision's routed database, with the late change
and its bank hold clear decoded by group of four banks, is routed with no marker as well; its recorded sign-off
misses slack, clock and slew limits, its own paths among them, and its hand-off views are written from that run.
Neither revision's views are signed off. The project's README, section Status, gives each figure with its run.

What was not checked
--------------------

* The drop of the supply under the chip's bumps, and electromigration (the kit gives no current limits).
* Timing with the chip's own clock sources. The clocks are ideal at the ports, with the uncertainty given above.
* The SRAM and register-file macros beyond their behavioural models and typical-corner views, so every figure that
  rests on them is an estimate.
* Crossings beyond the synchronisers that the sign-off run checks, and any reset order other than the one above.
* A device-level comparison of the merged GDS with a schematic. The sign-off run checks that every pin and port
  extracted from the GDS is on the net that the database gives it, and the flow's own LVS target does not run on
  this installation.

Constraints by mode
-------------------

The constraints are in ``constraints/``, one file for each level and mode: ``gossamer_func.sdc``,
``gossamer_shift.sdc``, ``bank_group_func.sdc`` and ``bank_group_shift.sdc``. Delays are measured from the mean
arrival of the port's clock. Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes, and 5% on-chip
variation is applied to cells and nets. The SRAM models have a typical view only, so their cells are derated by a
further 10%, and figures that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - ports
     - clock
     - input
     - output
     - mode
   * - ``core_*``
     - ``clk``
     - 390 ps
     - 330 ps
     - ``func``
   * - ``fabric_*``
     - ``clk``
     - 500 ps
     - 500 ps
     - ``func``
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     - 4 ns
     - ``func`` and ``shift``
   * - scan ports
     - own chain's clock
     - 444 ps
     - 444 ps
     - ``func``
   * - every other port
     - ``clk``
     - 4 ns
     - 4 ns
     - ``shift``

In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis, and in ``shift`` at 1. Scan chain 15 is
the ``ring_clk`` chain and is timed against ``ring_clk``. Every path between ``clk`` and ``ring_clk``, and from
``rst_n`` and ``ring_rst_n``, is bounded to 1.111 ns with its hold check dropped, because every crossing goes
through a synchroniser and the staging registers are held until the acknowledge returns.

The partition's own constraints carry the port budgets derived in :doc:`plan`.
