Gossamer-SAR own checks
=======================

The sign-off command judges function, timing, layout and the decks at each level. A few targets of the
requirements lie outside it: the scan chains, the four-state behaviour after reset, timing across the hierarchy,
and the floorplan, SLVT and clock-tree figures. The project checks these with its own short scripts under
``scripts/``, each run from the repository root. Every script prints its progress and its figures
(``FIGURE name value``), ends with ``PASS`` or ``FAIL``, and exits non-zero on a miss. A script whose input is not
there prints ``cannot run:`` with the missing file and fails too. Outputs go to ``build/checks/``.

You run them through make:

.. code-block:: sh

   make check-own                    # every check below, at both levels
   make check-own-eco                # the same checks on the ECO revision's top
   make check-four-state FOUR_STATE_NETLIST=final
   make check-faults                 # each check on its own fault, which must fail

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - target and script
     - what must hold
     - inputs
   * - ``check-four-state``, ``scripts/four_state_sim.sh``
     - No control output of ``gossamer`` is unknown (X or Z) in any cycle once reset has acted
     - ``rtl/``, or netlists given with ``--netlist`` (``final``, ``synth`` or files)
   * - ``check-chains``, ``scripts/chain_check.sh LEVEL``
     - Every chain runs from ``scan_in[i]`` to ``scan_out[i]``, holds at most 500 flops, all on one clock, and
       does not end on a synchroniser's first stage. Every scan flop lies on a chain, and every register but the
       reset synchronisers' is a scan flop.
     - the newest database after stitching (``3_1_place_gp_skip_io.odb`` or later)
   * - ``check-scan``, ``scripts/scan_shift_sim.sh LEVEL``
     - A pattern shifted into each chain arrives at its output after exactly the traced number of flops,
       inverted when the chain holds an odd number of inverting cells
     - the chain trace and a netlist written from the same database (``--odb`` picks another), or
       ``--netlist``
   * - ``check-slvt``, ``scripts/slvt_share.sh LEVEL``
     - SLVT cells are at most 35% of the level's logic cells
     - ``6_final.odb``, or else the newest database with a note
   * - ``check-floorplan-own``, ``scripts/channel_check.sh LEVEL``
     - The partition's starting utilization is 52% within 1 point and its outline 1.5:1 within 1%. At the top,
       each of the four channels between the partitions is at most 12 um wide.
     - ``2_1_floorplan.odb`` (partition), ``2_floorplan.odb`` (top)
   * - ``check-skew``, ``scripts/skew_report.sh LEVEL``
     - Every flop has a clock arrival. At the top, each partition's mean arrival, seen flat, lies within 30 ps
       of the top's own mean.
     - ``6_final.odb`` with its SPEF, or else ``4_cts.odb``, the level's functional SDC and, at the top, the
       partition's timing views
   * - ``check-flat-timing``, ``scripts/flat_timing.tcl``
     - Setup and hold slack across both levels is not negative in ``func`` and ``shift``, at the slow and the
       fast corner. The partition's banks are derated by 10% here as in its own constraints, and the late derate
       of each macro's clock-to-output arc is at least 1.10. It is measured on a timed path, as the arc's delay
       over the same delay with that macro's cell derate set to 1.
     - ``6_final.v`` and ``6_final.spef`` of both levels, ``constraints/gossamer_func.sdc`` and
       ``constraints/gossamer_shift.sdc``

The logic cells that the utilization and SLVT figures count leave out taps, fillers and decaps, because they
carry no function and the fillers alone would dilute the SLVT share of a finished layout. The partition's outline
is snapped to rows and sites, which moves its utilization by less than half a point, so a wider gap than 1 point
means a wrong outline.

The chain check takes a flop for a synchroniser's first stage when its name ends in ``.meta`` (the first flop of
``sync_2ff``), or when it samples another clock domain and its only functional load is the data input of one
register. The registers of a commit's data, which also sample the other domain, feed wider logic and are not
counted.

Both levels count their port budgets from their own mean clock arrival. A partition whose registers the top
clocks later or earlier than its own mean therefore moves the boundary by the difference, and the 30 ps bound is
the one that the sign-off command applies to registers at the ports inside a level. The skew report also prints,
for each clock and corner, the insertion delay (the late rising arrival at each flop), the skew and the spread
of the registers at the ports. The sign-off command judges that spread within each level, so these figures are
given for information.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

The testbench ``tests/four_state/four_state_tb.sv`` asserts both resets for 12 ``ring_clk`` cycles, releases
them, and runs 200 idle cycles. It then writes descriptor 0 over the ring (a read of 8 elements of 128 bits to
core read port 0), waits for the commit, starts context 0 on it, and runs 200 more cycles after its
``core_done``. A reset counts as having acted 8 edges after it is asserted, and from then on every control
output is sampled in every cycle of its clock:

* ``core_start_ready``, ``core_done_valid``, ``core_done_ctx``, ``core_wr_ready``
* ``core_rdN_valid``, ``core_rdN_ctx``, ``core_rdN_last``
* ``fabric_in_credit``, ``fabric_out_valid``, and ``fabric_out_color`` while valid
* ``ring_out_valid``, ``ring_out_write``, and ``ring_out_addr`` while valid

The run must also deliver all 8 operands, the last one marked ``last``, so that an idle design cannot pass.
Note that an ``if`` in the RTL takes an unknown condition as false, which can hide an unknown state, so the run on
netlists is the stricter one.

On netlists the kit's Verilog cell models are read where the platform keeps them. LVT and SLVT cells are
mapped to the RVT models in a copy of the netlist under ``build/``. Every register and latch gets a
clock-to-output delay of 10 ps by SDF, because with zero-delay cells a flop behind a deeper clock buffer samples
its neighbour's new value in the same time step. A netlist replaces the RTL of each module that it defines, so
``--netlist`` with the partition's netlist alone simulates the top's RTL around four gate-level partitions.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The scan simulation first runs the chain check, which writes each chain's length and count of inverting cells
(every ``SDFH`` flop, whose only output is QN, and every inverter on the path) to
``build/checks/chains/LEVEL/chains.txt``. At the top, a chain through a partition takes the partition's own trace.
The testbench holds ``scan_en`` and ``test_mode`` at 1, runs every clock at 10 ns, shifts a different
pseudo-random sequence into each chain, and compares 96 bits at each output. Every shifted bit also toggles the
functional logic, so the top with its four partitions takes about 15 minutes in Icarus. When the flow writes its own record
of the chains (``scan_chains.txt`` next to the database), the chain check compares it with the trace.

ECO revision
------------

The checks judge the flow variant ``base`` unless ``CHECK_VARIANT`` names another. The variable moves only the
top, because both revisions share the partition, which is always read from ``base``. ``make check-own-eco`` runs
every check of the top with ``CHECK_VARIANT=eco``, and you can also give the variable to a single target
(``make check-chains CHECK_VARIANT=eco CHECK_LEVELS=gossamer``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - input of the ECO revision
   * - four-state simulation
     - ``build/eco/rtl``, written by ``make eco-rtl``. The netlists ``final`` and ``synth`` are
       ``eco/6_final.v`` and ``eco-synth/1_2_yosys.v``.
   * - chains, scan shift, SLVT share, skew
     - the newest database of the variant ``eco`` (``6_final.odb``, with its SPEF for the skew)
   * - floorplan
     - ``eco/6_final.odb``, since the change starts from the routed base and has no floorplan stage. The
       channels come out as in ``base`` because no partition moves, but the top's utilization figure then
       counts the placed cells.
   * - flat timing
     - ``eco/6_final.v`` and ``eco/6_final.spef``

The reports of another variant go to their own folders, ``build/checks/CHECK/gossamer_VARIANT`` (for example
``build/checks/chains/gossamer_eco``), and the four-state runs to ``rtl_eco`` and ``netlist_eco``, so a run on
``base`` keeps its reports. A variant without its database fails with ``cannot run:`` and never falls back to
``base``. The four-state simulation knows the sources of ``base`` and ``eco`` only.

The variable was tried on a copy of the top's base databases under another variant name, where the chain,
SLVT, floorplan and skew checks gave the figures of ``base``, and on a missing ``eco`` variant, where every check
of ``make check-own-eco`` failed with ``cannot run:``. The four-state simulation of the ECO RTL passed. The checks
have not yet run on a routed ECO database.

Faults
------

``make check-faults`` plants each fault in a copy under ``build/checks/`` and expects the check to fail. Each fault
file begins with the words "deliberate test bug".

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - fault
     - seen
   * - four-state simulation
     - ``tests/faults/four_state_unreset.patch`` drops the reset of the done picker's token
     - failed, ``core_done_valid`` unknown from the first done on (400 samples)
   * - chain check
     - ``tests/faults/chain_faults.tcl``: one scan input cut (``cut``), chain 1 hung onto chain 0 (``join``),
       the ring chain hung onto chain 0 (``mix``, top), a synchroniser's first stage moved to the end of the ring
       chain (``meta_end``, top)
     - failed with the fault's own miss each time, which the clean database lacks: chain 0 broken, a chain of
       758 flops ending at ``scan_out[1]``, chain 0 on ``clk`` and ``ring_clk``, chain 14 ending on
       ``u_acknowledge_sync.meta``
   * - scan shift simulation
     - ``tests/faults/scan_cut.awk`` leaves one flop's scan input open in the netlist
     - failed, chain 3 gives X at its output
   * - SLVT share
     - ``tests/faults/slvt_swap.tcl`` swaps two of every five logic cells to SLVT
     - failed, 40% SLVT
   * - floorplan
     - ``tests/faults/floorplan_faults.tcl`` removes a bank (partition) or moves ``u_bank_group_1`` 20 um east (top)
     - failed at the partition (42.3% utilization) and at the top (a 32 um channel)
   * - skew report
     - ``tests/faults/unclocked_flop.tcl`` disconnects one flop's clock
     - failed, one register without a clock arrival
   * - flat timing
     - missing partition netlist, ``tests/faults/flat_slow_partition.sdc``, which doubles the cell delays of
       one partition copy, and ``tests/faults/flat_bank_derate.sdc``, which puts the banks back on the global 5%
     - failed on the missing netlist, and on the banks' 5% (derate 1.050 read, on the top's eighth-pass route
       database). The slow partition needs routed databases of both levels.

``make check-faults`` plants the faults in the partition's databases, and the chain faults in the top's as well.
The floorplan fault was also run on the top's floorplan. The partition offset of the skew report and the slow
partition of the flat timing wait for the top's later databases and have not been seen to fail.
