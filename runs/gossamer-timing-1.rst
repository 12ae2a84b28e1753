gossamer scheduler loop timing
==============================

The top's first placement (WNS -730 ps) does not show the restructured loop. Its
``1_1_yosys_canonicalize.rtlil`` was left from an earlier run, so ``do-yosys`` mapped the first verified loop at
eight contexts (``read_token``, ``write_token``, ``g_context[0]`` to ``g_context[7]``). Synthesized again from
the RTL at the time, with six contexts, the top met timing before any wire, but only narrowly on the late core
readies:

.. code-block:: text

   Startpoint: core_rd0_ready (input port clocked by clk)
   Endpoint: u_stream_scheduler.egress_reserved[5]$_SDFF_PN0_
                34.4   slack (MET)

ABC times every input from zero, so it folds the readies back into the write pick and the counters. The readies
then pass through 16 cells, and every cell after them is timed against a 390 ps input delay.

Fix
---

All state that depends on the readies is now worked out for each of their four combinations, and the readies
select the result in ``late_select``, a small multiplexer module that carries ``(* keep_hierarchy *)``, so that
synthesis keeps it whole. The selected values are the three grants, the context grants, the ingress pop, the
bank counters, holds and masks, both picker pointers and the return and egress counters. A
``SYNTH_KEEP_MODULES`` setting would not work here, because slang gives every instance its own module name
(``late_select$gossamer.u_stream_scheduler.u_ready_select``).

ABC treats the output of a kept module as an early input as well, so a late select is used wherever a late signal
would otherwise enter deep logic:

#. The fabric port selects its head slots and ingress count by ``ingress_pop`` in ``u_pop_select``.
#. Each context selects its state, load index and write buffer counters by its grant in ``u_grant_select``.

The register-to-register path was shortened at its start. The round-robin picks use a rank matrix derived from
the pointer registers, which leaves about three levels after the requests, and ``operand_start`` is a register
next to ``lane`` instead of a compare.

You can check that the port traces are unchanged with ``scripts/trace_compare.sh``. All 12 bench runs pass and
match the first verified loop cycle for cycle. Eighteen further seeds (``random``, ``stall``, ``fabric``,
``elements``, ``links`` and ``reset_main``, seeds 11 to 13) also match.

Results
-------

The timing below was measured on the synthesized top at SS, with zero wire load and ideal clocks.

.. list-table::
   :header-rows: 1

   * - RTL
     - from the readies (ps)
     - register to register (ps)
     - worst endpoint
   * - before (restructured loop, first version)
     - +34
     - +132
     - ``egress_reserved``
   * - readies select the whole next state
     - over +150
     - -106
     - ``u_fabric_port.ingress_count``
   * - with rank picks, registered operand start and the fabric pop select
     - +238
     - -4
     - ``buffer_count`` of a context
   * - with the context grant select
     - +229
     - +9
     - ``u_request_path.req_write_data``

The worst path now runs from a context's ``bank_select`` through eligibility, both read picks, the write pick and
the ready select (822 ps), and then fans out to the 128 write data bits (1,056 ps against 1,065 ps required).

Open
----

Placed timing has not been measured on this RTL, so the target of a placed WNS within 56 ps is not shown. The ORFS
placement of the RTL before the change ran for 50 minutes in routability-driven global placement without
converging (overflow near 0.15, penalty growing) and was stopped. The placement of the changed RTL was still in
the same phase when this record was written.

A quick placement (wirelength-driven global placement followed by ``repair_design``, without timing-driven
placement) buffered the 567 loads of ``core_rd0_ready`` as a chain of 16 buffers. With that chain the ready
select ends at 1,167 ps and ``req_read1_valid`` misses by 751 ps. Register to register, ``req_write_data``
misses by 839 ps from a context's ``bank_select``. This estimate leaves out timing-driven placement
and repair, but it shows the next problem: the ready select is about 140 bits wide. The scoreboard masks
``bank_free`` and ``bank_open`` (32 of those bits) could be derived from the counters again to narrow it, at the
cost of one or two levels at the start of the loop.

These runs are synthesis and timing of netlists only, so there is no layout to draw.
