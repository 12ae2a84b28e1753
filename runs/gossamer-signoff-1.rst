gossamer sign-off of the first final database, remaining groups
=================================================================

The checks that had not finished on the first final database of the top (``gossamer-final-1``, RTL of commit
d85ccd1) were run on a copy of its files (``1_2_yosys.v``, ``6_final.odb``, ``6_final.gds``), each group with its
own output folder, so that the second pass of the flow could run beside them. The database is the one pictured in
``gossamer-final-1``:

.. image:: images/gossamer-final-1.png
   :width: 600


.. code-block:: text

   signoff run signoff/gossamer.toml -D results=build/snap/route1 --only lvs --out build/signoff/r1-lvs
   (and likewise --only mutants, --only gatesim, --only drc -j 4)

LVS
---

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 381 s
           fail shorts: 1 shorts: VSS to core_rd0_data[58] to core_rd0_data[9] to core_rd1_data[72]
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: bank_group

Opens (0 of 49,802 nets), ports (674 labelled), wells, cells and the GDS against the database pass. The one short
joins VSS to three north-edge pins beside the ends of the top's M5 supply straps, the floorplan fault that the
router's markers showed in ``gossamer-route-1``.

Mutants
-------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 197 s
           all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
           control 95 % (at least 70), 19 of 20 caught

The survivors are the three that the README lists: the partition's ``srst`` stuck at 0 (bank_group.sv line 78),
bit 2 of ``write_waiting_bank`` stuck at 1 (stream_scheduler.sv line 181), and a context's ``srst`` stuck at 0 in
an operand buffer's clock-gate enable (stream_context.sv line 433).

Gate-level simulation
---------------------

.. code-block:: text

   OPEN  gatesim      0 of 24 items passed, 206 s
           fail synth/test=workload: fails from seed2, seed3: %Error: bank_channel.sv:149: Assertion failed in
                gossamer_tb.dut.u_u_bank_group_1.u_west_channel.unnamedblk2: 'assert' failed.
           (and the same for each of the 12 runs on the synthesized and on the final netlist)

Every run of the bench passes on both netlists from the first random start and from all ones. From the second and
third random starts each run stops at once (log time 1000, bench cycle 0) on the partition RTL's assertion that no
bank takes two accesses in one cycle. The top's gate-level simulation models each partition by its RTL, which
carries the assertion; its guard is ``!srst``, and the partition's ``srst`` is a flop without a reset
(``srst <= ~rst_n``). A diagnostic copy of the bench, built from the gatesim's own command with a copy of
``bank_channel.sv`` (outside the repository) whose assertion prints instead of stopping, showed the cause on the
second random start of ``test=workload``: on the first clock edge (1 ns) every channel's ``srst`` reads 0, its
random start, and four channels of partitions 1 and 3 see two hits on one bank (for example a write and a
write-back); from the second edge on, no channel sees two hits, and the run ends with ``BENCH PASS`` (2,845
accesses per 1,000 cycles). The third random start shows the same pattern on the first edge. The cure is a
reset-seen qualifier on the assertion, a change of the partition's RTL after the freeze that reruns the partition, and it is not made in this
session. The partition's own gate-level simulation, on its netlist and without the assertion, passed in its full
sign-off run.

DRC
---

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 3474 s
           fail rule/M5.AUX.3: 6 of 'M5 may not bend' at (136.44, 287.20) in gossamer, (136.44, 287.28) in gossamer,
                (147.24, 287.20) in gossamer and 3 more; stock blocks have none
           fail rule/M6.W.2: 647 of 'Max. vertical width of M6 : 640nm' at (152.70, 228.80) in gossamer,
                (147.49, 230.40) in gossamer, (152.89, 230.40) in gossamer and 644 more; stock blocks have none
           note: the deck ran on 186 of the die's 928 windows; --seed draws others
           note: 86014 markers lie in 18 rules that stock blocks break too, and are not judged

The run took 58 minutes with four windows at a time. The six M5 markers lie on the north edge beside the pins
that short to the strap ends (the LVS short above). The 647 M6 markers are the M6 pads of the grid's stacks from
the 0.12 um M5 straps to the 0.8 um M8 straps: pdngen's via arrays there have ten cuts in a column, and their M6
shapes are 0.752 um (V6 array) and 0.774 um (V5 array) tall, over the deck's 0.64 um. The partitions' stacks have
six cuts (0.454 um) and pass. The repair stage of the next pass trims those two via definitions to eight cuts
(0.592 and 0.614 um, ``flow/scripts/pdn_via_trim.tcl``); the grid script itself should give the connection at
most eight rows when the floorplan is next rebuilt.

Own checks on the first final database
--------------------------------------

.. code-block:: text

   scripts/slvt_share.sh gossamer --odb build/snap/route1/6_final.odb
   slvt_share: 47729 cells: 24467 RVT, 20782 LVT, 2480 SLVT
   slvt_share: PASS gossamer, 5.20% SLVT

   scripts/skew_report.sh gossamer --odb build/snap/route1/6_final.odb     (with its 6_final.spef)
   slow: clk 6688 flops, insertion 593.7 to 684.4 ps, mean 638.5, skew 90.7 ps
         ring_clk 356 flops, insertion 267.2 to 352.7 ps, mean 288.3, skew 85.6 ps
         clk 3304 port registers at most 45.9 ps from the level's mean
         u_bank_group_0 -15.8 ps, u_bank_group_1 +71.6 ps (MISS), u_bank_group_2 +29.4 ps, u_bank_group_3 -9.4 ps
   fast: u_bank_group_0 +0.0 ps, u_bank_group_1 +44.2 ps (MISS), u_bank_group_2 +12.0 ps, u_bank_group_3 +12.1 ps

The top's SLVT share, 5.20%, is within the 35% of the requirements. Partition copy 1 (north-east) is clocked
later than the top's mean by more than the script's 30 ps at both corners.
