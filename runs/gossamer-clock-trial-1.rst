gossamer clock trial: local buffers for far clk registers
=========================================================

The build folder was empty at the start of this run, so both levels were built again from the committed files
(commit 866cad4 for the partition and the top up to the clock tree): ``make -f flow/flow.mk bank_group-abstract
FLOW_CORES=8``, then ``make gossamer-final FLOW_CORES=12``.

The partition repeated run ``bank_group-signoff-4`` exactly: the same routing markers after each pass (6,120, 957,
510, 21, 5, 0), a layout picture byte-equal to ``images/bank_group-final-5.png`` (md5 ebf47e78...), and
``signoff run signoff/bank_group.toml -j 3 --out build/signoff/bank_group --record`` gave
``SIGNOFF PASS bank_group: 28 passed`` and rows in ``runs/signoff.csv`` equal to the committed ones (no diff).
Synthesis to the abstract took 29 minutes.

The top's synthesis, floorplan and placement took 13 minutes, its clock tree 10 minutes, and the clock tree's
figures repeated those of run ``gossamer-route-6`` (setup +1.78 ps, hold +10.01 ps, 1,327 hold buffers). Its
global route took 30 minutes and its detailed route was stopped after four passes (41,814, 13,666, 12,467, 2,139
markers) for the change below.

Diagnosis
---------

Sign-off of the sixth pass (run ``gossamer-signoff-3``) missed the clock-pin slew on 27 pins (222.5 ps at TT against
60 ps), all on the leaves of the contexts' gated descriptor clocks, and hold by 32.8 ps at FF on the scan path
``g_context[3].u_stream_context.link[0]`` to ``link[2]/SI``. The read-only probe ``flow/scripts/path_probe.tcl``
(``make -f flow/flow.mk gossamer-probe``) on this run's clock-tree database gave that hold path +10.5 ps at FF on
placement estimates; launch and capture hang on two leaves (``clkbuf_4_2__f`` and ``clkbuf_4_0__f``) of the same
descriptor clock. A count of the clock-pin distances on the same database (a scratch script, not committed) found
192 register clock pins more than 20 um from the cell that drives them, most on the descriptor clocks' leaves, up to
82.0 um (``clknet_4_3__leaf_g_context[0]...descriptor_clock``). The placement estimates do not see those wires; the
routed wires do, which is where the 40 ps between the estimate and sign-off on that hold path comes from, by
reasoning: the capture register's clock arrives through such a wire.

The flow already hangs far ``ring_clk`` registers on local buffers (``flow/scripts/gossamer_clock.tcl``).
``flow/scripts/clock_leaf_buffers.tcl`` does the same for the ``clk`` registers: those more than 20 um from their
driver hang, in groups of 20 um squares of one net, on a ``BUFx12f`` at the group's centroid. On this placement it
added 81 buffers for 184 registers:

.. code-block:: text

   clock_leaf_buffers: 81 buffers for 184 clk registers more than 20 um from their driver

.. image:: images/gossamer-clock-trial-1.png
   :width: 600

The trial's clock-tree database, the 81 local buffers in magenta, drawn 2 um wide, in the band's context logic.

Judged at global route
----------------------

Both trees were globally routed outside the chain in the same way (commit 1c89f83): ``make -f flow/flow.mk
gossamer-clock-trial FLOW_CORES=2`` built the clock tree with the local buffers from the placed database and routed
it globally; ``make -f flow/flow.mk gossamer-clock-control FLOW_CORES=1`` routed the chain's own clock-tree database
globally. Each ran the flow's slew repair on the global routes (``flow/scripts/grt_repair.tcl``) and then
``flow/scripts/clock_trial_grt.tcl``. The control repeated the chain's own global route to the picosecond
(-208.690 ps, -49.461 ps, 116 slew violators, as in the chain's ``5_1_grt.log``).

.. code-block:: text

   control: clock_trial: clock-pin slew worst 247.7 ps at g_context[0].u_stream_context.color[3]$_DFF_P_/CLK; 40 of 7612 pins over 60 ps (worst corner)
   trial:   clock_trial: clock-pin slew worst 40.7 ps at g_context[3].u_stream_context.row_start[34]$_SDFF_PN0_/CLK; 0 of 7612 pins over 60 ps (worst corner)

.. list-table::
   :header-rows: 1

   * - on the global routes, after the slew repair
     - chain's tree (control)
     - with local buffers (trial)
   * - worst clock-pin slew, worst corner
     - 247.7 ps, 40 pins over 60 ps
     - 40.7 ps, none over 60 ps
   * - setup WNS / TNS at SS
     - -208.7 ps / -168.4 ns
     - -171.5 ps / -125.5 ns
   * - setup to ``u_request_path.g_partition[2].write_offset[3]`` at SS
     - -170.3 ps
     - -150.6 ps
   * - worst hold (FF)
     - -49.5 ps
     - -55.8 ps
   * - hold ``link[0]`` to ``g_context[3]...link[2]/SI`` at FF
     - +44.1 ps
     - +34.2 ps
   * - slew violators
     - 116
     - 115
   * - clock tree: setup, hold, hold buffers
     - +1.78 ps, +10.01 ps, 1,327
     - +1.66 ps, +10.01 ps, 1,329

The local buffers take the clock-pin slew from 247.7 to 40.7 ps on the global routes, which reproduced the routed
figure within 16 ps on the sixth pass (run ``gossamer-route-6``), and gain 37 ps of setup WNS and 43 ns of TNS at
SS. The worst hold is 6.3 ps worse; the repair stage after routing repairs hold on the extracted wires. The global
routes give the sign-off hold path +44.1 ps where sign-off read -32.8 ps after routing, so this figure does not
judge that path; only the routed wires will.

A first probe of the chain's global routes read back from ``route.guide`` (``read_guides``) gave a worst clock-pin
slew of 33.6 ps at TT, against the 247.7 ps of the control's own global route; that reading was dropped and the
probe does not offer it.

The local buffers went into the chain (commit 7f4b680, ``clock_leaf_buffers.tcl`` sourced at the end of
``gossamer_clock.tcl`` and listed among the clock-tree stage's inputs), and the chain was started again from the
clock tree (``make gossamer-final FLOW_CORES=12``, run ``gossamer-route-7``).

The chain's clock tree with the local buffers repeated the trial's at 12 threads (+1.66 ps, +10.01 ps, 1,329 hold
buffers, 81 local buffers for 184 registers).

The late change on the new clock tree
-------------------------------------

``make -j4 -f flow/flow.mk gossamer-eco-trial FLOW_CORES=1`` (commit 7f4b680) on the chain's new clock-tree
database, placement parasitics, one corner a session:

.. code-block:: text

   eco_late_change: 74 cells added, 0 spares used, 132 nets touched
   eco_trial: cells added and moved 74 against 300
   eco_trial: u_fabric_port.ingress_priority$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) clock net clknet_leaf_104_clk_regs, driven by clkbuf_leaf_104_clk_regs (BUFx12f_ASAP7_75t_L), 26 sinks
   eco_trial: before slow every order group: 117.6 ps, u_stream_scheduler.write_from[4]$_SDFF_PN1_/QN to u_stream_scheduler.bank_count[5]$_SDFF_PN0_/D
   eco_trial: before slow pop: -8.7 ps, g_context[0].u_stream_context.endpoint[0]$_DFF_P_/QN to u_fabric_port.ingress_head_data[1]$_DFF_P_/D
   eco_trial: after slow every order group: 6.1 ps, g_context[5].u_stream_context.endpoint[1]$_DFF_P_/QN to u_request_path.g_partition[2].write_data[67]$_DFF_P_/D
   eco_trial: after slow pop: -12.2 ps, g_context[0].u_stream_context.endpoint[0]$_DFF_P_/QN to u_fabric_port.ingress_head_data[1]$_DFF_P_/D
   eco_trial: after fast every cell of the change: 17.3 ps, u_fabric_port.ingress_priority$_SDFF_PN0_/QN to u_fabric_port.ingress_head_context[2]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - late change on the clock-tree database, SS, placement parasitics
     - sixth pass (run ``gossamer-eco-trial-3``)
     - seventh pass, local buffers
   * - cells added and moved
     - 74, 0
     - 74, 0
   * - every order group after the change
     - +20.3 ps
     - +6.1 ps
   * - pop after the change (before)
     - +11.7 ps
     - -12.2 ps (-8.7 ps)

Both worst paths start at context descriptor registers (``endpoint[0]`` and ``endpoint[1]``), which is where the
local buffers add a stage to the launch clock; the placement estimates count that stage but not the long leaf wire
that it replaces, which the global routes above do count. The margin that the plan sets aside for routing (30 ps)
is therefore not met on placement parasitics (6.1 ps), and the pop path misses before the change; the routed
figures of run ``gossamer-route-7`` decide it. Hold at FF keeps +17.3 ps on the change's cells.

Not done: the port skew of the walk registers (67.5 ps at
SS on the sixth pass), which this change does not address.
