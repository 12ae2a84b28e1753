gossamer first final database
=============================

The routed top of ``gossamer-route-1`` (11 router markers left) was taken through the flow's final stage
(``make gossamer-final``) at commit d85ccd1 RTL, after two fixes to that stage: M8 and M9 get the extraction rules'
resistance, and the VSS drop analysis is skipped because the south-edge rail floats. The final database, netlist,
SPEF and a 122 MB GDS with the four partitions merged were written.

.. image:: images/gossamer-final-1.png
   :width: 600

Sign-off was run on it in groups, each with its own output folder, because the whole run did not fit the rest of
the session. What finished:

.. code-block:: text

   PASS  size         2 of 2 items passed
   FAIL  placement    4 of 5 items passed    (only the stale pending row)
   FAIL  antenna      0 of 1 items passed    (only the stale pending row; the kit has no antenna rules)
   OPEN  grid         5 of 7 items passed
           fail pins: 236 supply pins are on no net of their kind ...: spare_invx1_2/VDD, spare_invx1_2/VSS, ...
           fail connected/VSS: 331 pins and shapes are cut off: PHY_EDGE_ROW_0_Left_517/VSS, FILLER_0_2/VSS, ...
   FAIL  structure, equiv, crossings, rtl   (each only the stale pending row; every item passed)
   FAIL  power        4 of 5 items passed    (only the stale pending row), figures: power_mw=157.9
   OPEN  ir           0 of 1: the current of spare_invx1_2, ... and 115 more cannot be counted, since their
                      supply pins are on no supply net

Equivalence with the synthesized netlist and with the RTL passed register by register, so the scan stitching, the
spare cells and the repairs left the function unchanged.

Two grid faults remain. The 122 spare and tie cells were created as dont_touch before ``global_connect`` ran, and
neither that command nor odb connects a dont_touch cell, so they sit on no supply; ``spare_cells.tcl`` now connects
them first (checked on a placed database, 0 left unconnected), which takes effect at the next placement. The south
row's VSS rail needs the rows to start one row above the edge, as in the partition.

Flat timing across the hierarchy (``make check-flat-timing``, both netlists and SPEF files, 1,451 drivers without
parasitics noted) failed:

.. code-block:: text

   flat_timing: func slow setup: WNS -1.541 ns, TNS -95.013 ns
   flat_timing: func slow hold: WNS -0.041 ns, TNS -2.741 ns
   flat_timing: func fast setup: WNS -0.900 ns, TNS -3.313 ns
   flat_timing: func fast hold: WNS -0.028 ns, TNS -0.901 ns
   flat_timing: shift slow setup: WNS 0.580 ns, TNS 0.000 ns
   flat_timing: shift slow hold: WNS 0.008 ns, TNS 0.000 ns
   flat_timing: shift fast setup: WNS 0.819 ns, TNS 0.000 ns
   flat_timing: shift fast hold: WNS -0.020 ns, TNS -0.026 ns

The worst paths run from the top's write slot to the south-east partition's write ports. The top drives the long
wire down to the partition with a ``BUFx2`` (``place12998``), and the first cell inside the partition, a hold buffer,
takes 1.9 ns on the slow edge that arrives. The top's own timing sees the partition pin only through the abstract,
so the slew that the wire and the partition's internal load give shows only flat. Stronger drivers or repeaters on
the request buses to the south row, and a slew limit at the partition pins in the top's repair, are the next
changes.

The sign-off timing group then finished too. Parasitics and corners pass every item; slack and electrical show the
same cause as flat timing, the top's weak drivers of the long wires to the south row:

.. code-block:: text

   fail setup/func/SS: -0.97691 ns, u_request_path.req_write_data[104]$_SDFF_PN0_/QN to
        u_bank_group_3/west_req_write_data[104]; 1306 of 16046 endpoints miss, by 78.31 ns in all
   fail hold/func/SS: -0.038591 ns, u_bank_group_0/east_ret_read0_data[6] to u_return_path.u_slot0.slot_data[6]
        180 of 15789 endpoints miss, by 2.302 ns in all
   fail slew/func/SS: 394 pins over; worst place12995/Y 0.8131 ns (at most 0.32)
   fail capacitance/func/SS: 38 pins over; worst place12998/Y 148.6 fF (at most 92.16)

The flow met setup and hold after the clock tree with placement parasitics (+0.35 and +10.0 ps) and skipped the
repair after global routing, so nothing repaired these long nets on their routed wires. The trial repair stage on
the routed database (``make gossamer-repair``) and drivers sized for the routed wires are the next steps.

The remaining timing and layout checks finished as well. The SDC, constrained, exceptions, macros and levels checks
pass every item. Clocks fails on the clock-pin slew of 45 ring_clk registers (293.7 ps at TT, at most 60), and
routing on the 11 router markers and 9 shorts of edge pins to VSS described in ``gossamer-route-1``. Flat timing
in shift mode meets setup (+0.580 ns at SS) and misses hold by 20 ps at FF.

Not finished when the session ended: DRC, LVS, gate-level simulation and mutants of the top, and the top's
hand-off views.
