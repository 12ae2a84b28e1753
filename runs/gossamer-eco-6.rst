gossamer late change with the hold clear decoded by group, on the rebuilt final database
========================================================================================

The late change of commit 0665dd8 (``flow/scripts/eco_late_change_edit.tcl``: the hold clear decoded once for each
group of four banks, the priority inverter at x3; tried on the clock tree in run ``gossamer-eco-trial-5``) on the
final database of the chain's rebuild (run ``gossamer-rebuild-1``, which repeated the eighth pass of run
``gossamer-signoff-5`` line for line), routed on the base's own global routes as in run ``gossamer-eco-5``.

Layout
------

``make gossamer-eco FLOW_CORES=12`` at commit baa68e1, 03:13 to 05:23. Every base stage and the partition printed
"inputs unchanged"; the ECO stage synthesized the ECO RTL (3 minutes) and ran the late change in one session.

.. code-block:: text

   eco_late_change: 116 cells added, 0 spares used, 32 removed, 232 nets touched
   eco_late_change: u_fabric_port.ingress_priority$_SDFF_PN0_ clocked by clkbuf_leaf_5_clk_regs, 1.198 um away
   eco_late_change: 16 holds cleared and 16 open flags opened at a pop at the priority level, 32 reset gates replaced
   eco_late_change: wires of 50982 unchanged signal nets dropped, their global routes kept
   route_changed: wires of 148 of 232 changed nets dropped
   [WARNING GRT-0115] Global routing finished with congestion.
   markers after each pass: 37917 7186 5017 1338 541 227 33 28 28 1 1 0
   [INFO DRT-0267] cpu time = 18:58:12, elapsed time = 01:52:57, memory = 23393.92 (MB), peak = 29164.10 (MB)
   Total wire length = 867833 um.
   [INFO ANT-0002] Found 0 net violations.

The detailed route ended with no marker after 12 passes in 1 h 53 min at 12 threads (run ``gossamer-eco-5``,
110 cells, on the earlier machine: 14 passes in 54 minutes) and laid 0.19% more wire than the base (866,207 um).

.. image:: images/gossamer-eco-6.png
   :width: 600

The ECO's final database, the 116 added cells marked: the names from the stage log's ``eco_late_change: added``
lines, passed to ``flow/scripts/layout_boxes.tcl`` as ``LAYOUT_MARK_INSTS`` and drawn by ``layout_image.py``, by
hand on the variant ``eco``.

Timing without a record
-----------------------

``signoff run signoff/gossamer_eco.toml --only slack,clocks,electrical -j 12 --out build/signoff/eco6-sta``:

.. code-block:: text

   OPEN  slack       setup/func/SS: -0.27708 ns, g_context[5].u_stream_context.endpoint[1]$_DFF_P_/QN to
                     u_stream_scheduler.bank_open[0]$_SDFF_PN1_/D; 1885 of 17176 endpoints miss, by 195.1 ns in all
                     setup/func/TT: -0.028025 ns, core_rd1_ready to u_request_path.g_partition[2].read1_valid[0]
                     hold/func/SS: -0.037053 ns; hold/func/TT: -0.034433 ns; hold/func/FF: -0.035626 ns (99 endpoints)
   OPEN  clocks      port_skew/func/SS/clk: 0.16676 ns (at most 0.05555); 135 of 3885 port registers over
   OPEN  electrical  slew/func/SS: 238 pins over; worst eco_hold_clear_n_3/B 0.6539 ns (at most 0.32)

The grouped clear did what it was for: the worst slack of the change went from -382.2 ps (run ``gossamer-eco-5``,
through the single clear's two nets of about 70 fF) to -277.1 ps, and the clear's nets no longer lead the list.
But the missing endpoints went from 877 to 1,885 and their sum from 37.0 ns to 195.1 ns. From the SS timing table
of that run (the ``slack max`` rows of ``timing/func/SS/sta.tsv``, each with its endpoint and startpoint), 1,883 of the 1,885 start at
``g_context[5].u_stream_context.endpoint[1]``: 767 end in the partitions' request copies, 833 in the contexts, the
rest in the scheduler's bank registers (``bank_open``, ``hold``, ``bank_free``, ``bank_count``) and the fabric
port. The worst path leaves the register through ``place13741`` (``BUFx6f``), which drives ``net13724`` with 49.3 fF,
and the ``NAND2x1`` behind it takes 180 ps.

``net13724`` is one of the twelve endpoint-bit nets from which the edit reads each context's endpoint (the stage
log: "context 5 endpoint bit 1 read from net13724, driven by place13741"), so it is a touched net, and its wires
were dropped and routed again. Its total capacitance in sign-off's SS parasitics (``*D_NET`` lines of
``parasitics/SS.spef``) is 40.7 fF here against 5.3 fF in the base's (``build/signoff/base-sta``, run
``gossamer-rebuild-1``); two other tapped nets grew much less (``net13726`` 6.9 against 5.2 fF,
``net13761`` 8.4 against 6.5 fF). Its 12 pins lie within about 3 um in x and 17 um in y (a read-only session on the
ECO's final database listed their locations). Read-only sessions in ``openroad -python`` summed each net's
routed segments by layer from the two final databases (``odb.dbWireDecoder``) and read the wire's own length
(``dbWire.getLength``):

.. code-block:: text

   base net13724  x 150.7-154.1, y 227.4-243.8 um; M2 5.9, M3 17.1, M4 1.0, M5 0.9; length 25.0 um
   eco  net13724  x 114.4-154.1, y 215.3-271.5 um; M2 21.8, M3 30.2, M4 32.6, M5 59.6, M6 28.2, M7 18.8;
                  length 191.3 um
   eco  net13726  x 150.2-154.3, y 227.9-244.5 um; length 31.3 um (the other bit of the same endpoint; base 24.5 um)

So the new route of this one net went about 36 um west and 28 um north of its pins, up to M7, with 7.7 times the
base's wire. The route guides stored in the same databases (``getGuides``, the same kind of session) show that
the detour comes from the global route, not from the detailed router: the base's net has 32 guides within
x 150.5-154.5, y 226.9-244.0 um on M1 to M3, the ECO's 241 guides within x 114.0-155.6, y 214.9-271.9 um on M1 to
M7 (``net13726``: 120 guides within x 149.9-156.2, y 227.4-246.8 um). That incremental global route ended with
congestion (``GRT-0115``), and which edges pushed this net out was not traced. Nothing repaired timing after the
reroute.

Sign-off
--------

``signoff run signoff/gossamer_eco.toml -j 12 --out build/signoff/gossamer_eco --record`` at commit 63fe4bc, with
the pending rows for slack, clocks and slew written before it from the figures above (05:42 to 06:16, 34 minutes):

.. code-block:: text

   SIGNOFF OPEN gossamer_eco (not signed off): 27 passed; open: slack, clocks, electrical;
     not applicable: antenna, rebuilt, faults, record
   PASS  frozen      7 of 7 items; note: clock_tree: frozen.except allows 1 changes;
                     placement: frozen.except allows 32 changes
   PASS  routing, drc (186 of 928 windows), lvs (metal and vias traced to the pins), ir (1.45%, 10.2 mV),
         equiv, gatesim (24 of 24), mutants (96.7% and 95.0%), bench (16 of 16), coverage, goals (eco_cells 116)
   OPEN  slack       setup/func/SS: -0.27708 ns (1885 of 17176 endpoints, 195.1 ns in all);
                     setup/func/TT: -0.028025 ns (1 endpoint); setup at FF and in shift mode met
                     hold/func: -0.037053 / -0.034433 / -0.035626 ns at SS / TT / FF (6 / 17 / 99 endpoints)
   OPEN  clocks      port_skew/func/SS/clk: 0.16676 ns (at most 0.05555), 135 of 3885 port registers;
                     0.15328 ns at TT (112), 0.14654 ns at FF (109)
   OPEN  electrical  slew: 238 / 55 / 43 pins over at SS / TT / FF in both modes, worst eco_hold_clear_n_3/B 0.6539 ns
   figures: cell_area_um2=7545.1 wire_length_um=8.6783e+05 power_mw=161.27 setup_slack_ns=-0.27708
            hold_slack_ns=-0.037053 eco_cells=116

The run wrote its 17 figures to ``runs/signoff.csv``. Against the recorded run of ``gossamer-eco-4``, ``frozen``
now passes with the 32 replaced gates in its except list, the capacitance misses are gone, the wire is 10.5%
shorter (867,833 against 969,864 um) and setup at SS is -277.1 against -591.6 ps. The mutants' two survivors are a
partition's ``srst`` and a context's ``srst`` stuck at 0.

``make eco-bench`` (the ECO RTL's bench and trace comparison, 12 of 12 runs equal) and then ``make views
REVISIONS=eco`` followed: ``views: eco: PASS, 25 files and MANIFEST in build/views/eco``, from this database and
this sign-off run's parasitics.

Own checks
----------

``make check-own-eco`` on the ECO's final database (05:25 to 05:48, beside sign-off's runs):

.. code-block:: text

   four_state: PASS; chain_check: PASS gossamer (32 chains, longest 485); scan_shift: PASS gossamer_eco
   slvt_share: PASS gossamer, 21.39% SLVT (10,815 of 50,553 cells)
   channel_check: PASS gossamer
   skew_report: partitions -8.3, -10.8, -19.0, +2.2 ps from the top's mean at SS, +7.3, +4.9, -1.7, +16.7 ps at FF: PASS
   flat_timing: func slow setup: WNS -0.277 ns, TNS -195.092 ns; func slow hold: WNS -0.039 ns
   flat_timing: func fast setup: WNS 0.068 ns; func fast hold: WNS -0.034 ns, TNS -0.939 ns
   flat_timing: shift slow hold: WNS -0.011 ns; shift fast hold: WNS -0.015 ns
   flat_timing: fakeram_256x128 late cell derate 1.100 on 16 instances; fakeram7_64x256 and fakeregfile_64x64 1.100

Flat timing reads the same worst setup as sign-off (-0.277 ns at SS, TNS 195.1 ns); the command exited 2, from
flat timing alone.

Endpoint net routed again on the base's guides (trial, no record)
-----------------------------------------------------------------

``make -f flow/flow.mk gossamer-eco-net-trial FLOW_CORES=12`` at commit 2e19a20 (new, outside the chain), 07:01 to
07:50. ``flow/scripts/eco_net_guides.py`` wrote ``net13724``'s guides from the base's route (32 guides, and an M1
and an M2 guide for each pin outside them: ``eco_context_fabric_5/B`` and ``place13740/A``, 36 in all), and
``flow/scripts/eco_net_guides.tcl`` dropped the net's wire on the ECO's routed database, gave it those guides and
routed it in detail with every other wire kept, into the variant ``eco-net`` (a ``6_final.odb`` only, no GDS):

.. code-block:: text

   eco_net_guides: net13724 wire dropped, 36 guides given
   markers after each pass: 17 2 2 0
   [INFO DRT-0267] cpu time = 07:12:01, elapsed time = 00:39:26, memory = 22310.14 (MB), peak = 26071.15 (MB)
   Total wire length = 867669 um.

The detailed router still swept the whole die in each pass (about 29 minutes for the first), though only one
net had no wire. ``net13724`` is 27.6 um long now (``dbWire.getLength``; 25.0 um in the base, 191.3 um after
the ECO stage). Sign-off's timing checks on it, without a record (``signoff run signoff/gossamer_eco.toml --only
slack,clocks,electrical -j 11 -D results=build/flow/gossamer/results/asap7/gossamer/eco-net --out
build/signoff/eco-net-sta``):

.. code-block:: text

   OPEN  slack       setup/func/SS: -0.2249 ns, core_rd1_ready to u_request_path.g_partition[2].read1_valid[0];
                     989 of 17176 endpoints miss, by 41.15 ns in all
                     setup/func/TT: -0.028622 ns; hold/func/SS/TT/FF: -0.037277 / -0.035094 / -0.036167 ns
   OPEN  clocks      port_skew/func/SS/clk: 0.16682 ns (at most 0.05555); 135 of 3885 port registers over
   OPEN  electrical  slew/func/SS: 230 pins over; worst eco_hold_clear_n_3/B 0.6538 ns (at most 0.32)

The worst setup path is the base's own again (-224.9 ps, as in run ``gossamer-signoff-5``), and TNS fell from
195.1 to 41.15 ns. The change's own paths now start mostly at context 3's ``endpoint[0]`` (723 of the 989
missing endpoints by the SS table's startpoints) and read -160.9 ps at ``bank_open[0]`` and -138.6 ps at
``hold[10]``. The base misses 667 endpoints and 19.74 ns. This database has no GDS, no record and none of the other
checks. It is not the ECO revision's sign-off database, which stays that of the recorded run above.

Its picture, drawn the same way with the 116 added cells marked (``layout_boxes.tcl`` and ``layout_image.py`` on
``eco-net/6_final.odb``), equals ``images/gossamer-eco-6.png`` byte for byte: the picture draws cells, pins and
macros, not wires, and the trial changed one net's wires only. It is not committed a second time.

Next
----

- Make the trial above a stage of the chain after the ECO stage (it then needs the report and GDS steps), after
  comparing every touched net's routed length with the base's and giving the guides of the base's route to each
  net that grew, and sign off that database with a record. Then look at the change's own paths from the contexts'
  endpoint bits into ``bank_open`` and ``hold`` (-160.9 ps in the trial).
- The base's own misses (setup -224.9 ps, hold, port skew, slew) stand under the ECO's too; the late change cannot
  pass sign-off on a base that is open.
