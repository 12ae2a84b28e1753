gossamer clock tree with partition branches
===========================================

The top's clock tree was built again on the placed database of the second layout pass (RTL of commit d85ccd1),
with the partition views that pass used. The stage keys of the earlier stages were not in this build, so the
flow's ``orfs`` macro ran the stage directly (``do-cts`` at three threads, with a measurement session beside it).
The stage took 15.2 minutes, 13.7 of them in ``post_cts.tcl``.

.. image:: images/gossamer-cts-3.png
   :width: 600

The clock-tree database of this run, on the second pass's placement (RTL of d85ccd1).

Cause
-----

The tree builder put the four partition clock pins on its macro tree together with the 46 clock gates, in
clusters of up to four sinks across as much as 292 um, and balanced them through its estimate of those long
wires. After routing, the copies were clocked 87 ps apart, and the hold misses on the return data from copy 0
fit its being early. At the clock tree stage, each copy's registers (pin arrival plus the view's insertion delay,
236.7 ps at SS and 159.3 ps at FF) were clocked 57.7 to 76.6 ps before the top's registers at SS.

The memories hung on the macro tree's leaves as well. The store was clocked 82 ps before the registers that it
talks to, and both queues' clock pins saw 408 to 462 ps of slew. The ring_clk register tree was an H-tree centred
at the crossing of the channels, so its leaf nets ran 35 to 150 um to the two groups of ring registers (beside the
ring pins and in the band). Those are the 43 pins that failed the clock slew check at sign-off.

Fix
---

``gossamer_pre_cts.tcl`` takes the partition clock pins off the tree, as ``pre_cts.tcl`` does for the memories.
``gossamer_clock.tcl`` then works on the built tree, before the repair:

- Each memory gets a ``BUFx12f`` beside it, fed from the input net of the nearest register leaf. Where the memory
  is then clocked more than 10 ps after the registers in its fan-in and fan-out, the buffer is fed one level up,
  if that brings it closer.
- The partitions get a tree of their own from one ``BUFx16f`` beside the ``clk`` pin. A trunk runs down the band
  into the channel between the north copies, to a hub halfway between the north and the south clock pins, and
  four branches of equal length (146 to 154 um) run from there along the channels to the pins. Both have a
  ``BUFx12f`` every 40 um (23 buffers in all). The script reads the insertion delay from the views
  (``max_clock_tree_path`` on ``clk``) and delays the whole top tree at its root until the branches can keep up
  (12 ``BUFx16f``). A copy that arrives early would get ``BUFx4f`` beside its pin; none did. A copy's offset is
  balanced on its mean over SS and FF, because the partition's tree scales less between the corners than the top's.
- Every ring_clk register more than 20 um from its leaf buffer gets a ``BUFx12f`` beside it, shared by all such
  registers of the leaf in the same 20 um square (20 buffers).

.. code-block:: text

   gossamer_clock: u_desc_store.u_sram.u_macro clocked +15.0 ps from the mean of its 1564 registers (slow)
   gossamer_clock: u_fabric_port.u_egress_queue.u_macro clocked -2.6 ps from the mean of its 140 registers (slow)
   gossamer_clock: u_fabric_port.u_ingress_queue.u_macro clocked -13.4 ps from the mean of its 180 registers (slow)
   gossamer_clock: round final, u_bank_group_0/clk registers from the top's mean: slow -10.0 fast +11.5 ps
   gossamer_clock: round final, u_bank_group_1/clk registers from the top's mean: slow -11.3 fast +10.5 ps
   gossamer_clock: round final, u_bank_group_2/clk registers from the top's mean: slow -11.2 fast +10.6 ps
   gossamer_clock: round final, u_bank_group_3/clk registers from the top's mean: slow -12.5 fast +9.7 ps
       final |       0 |       5 |        1 |      0 |     1 |    +0.0% |    1.162 | ...
       final |       0 |    1167 |            0 |    +0.1% |  10.006 |   0.000 | ...
   [INFO RSZ-0032] Inserted 1167 hold buffers.

Results
-------

The figures below come from a session script on ``4_cts.odb``. It loads one corner a session, uses placement
parasitics with the clock wires on M5 (as the flow estimates them), and reads the late rising arrival at each
clock pin. A partition's offset is its pin arrival plus the view's insertion delay, less the mean over the top's
6,688 ``clk`` registers. A memory's offset is taken against the mean of the ``clk`` registers in its fan-in and
fan-out. A port register's deviation is its arrival midway between early and late, less ``mean_clock_arrival``.
The "before" column is the clock tree stage of the second pass, measured the same way.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - this run
   * - partition registers from the top's mean, SS
     - -76.6 to -57.7 ps
     - -14.5 to -11.5 ps
   * - the same at FF
     - -15.5 to +24.8 ps
     - +8.1 to +10.3 ps
   * - the same at TT
     - -31.1 to -7.8 ps
     - +0.3 to +2.9 ps
   * - partition clock pin slew, SS
     - 25.5 to 311.4 ps
     - 27.5 to 27.8 ps
   * - store's clock from its registers, SS and FF
     - -82.1 and -29.6 ps
     - +14.8 and +12.5 ps
   * - queues' clocks from their registers, SS and FF
     - +3.0 to +6.9 and +62.7 to +71.2 ps
     - -12.8 to +1.7 and -6.5 to +10.0 ps
   * - memory clock pin slew, SS
     - 132.7 to 461.7 ps
     - 25.9 to 47.8 ps
   * - ring_clk register clock slew, TT (limit 60 ps)
     - 196.1 ps, 34 pins over
     - 14.3 ps, none over
   * - ``clk`` port registers from the mean, SS and FF (limit 55.55 ps)
     - 59.2 and 58.9 ps, 37 over
     - 26.3 and 25.0 ps, none over
   * - ``clk`` register arrivals, SS
     - 624.2 to 738.1 ps, mean 676.6
     - 564.7 to 616.2 ps, mean 593.0
   * - flow's slack after repair, both corners loaded
     - setup +0.83 ps, hold +10.02 ps
     - setup +1.16 ps, hold +10.01 ps
   * - hold buffers
     - 2,754
     - 1,167
   * - slack in one-corner sessions, SS / FF / TT
     - setup +0.8 / +185.3 / +186.7 ps, hold +10.1 / -11.4 / +12.1 ps
     - setup -1.2 / +251.3 / +168.9 ps, hold +24.8 / +6.5 / +15.6 ps

The project's skew report (``scripts/skew_report.sh gossamer``) still fails on this database:

.. code-block:: text

   skew_report: u_bank_group_0 clock pin 396.4 ps + own mean 316.3 = 712.7 ps, +80.8 ps from the top's mean
   skew_report: u_bank_group_3 clock pin 391.6 ps + own mean 316.3 = 707.9 ps, +76.0 ps from the top's mean
   skew_report: FAIL gossamer slow, 4 misses
   skew_report: u_bank_group_0 clock pin 273.2 ps + own mean 179.8 = 453.1 ps, +42.8 ps from the top's mean
   skew_report: FAIL gossamer fast, 4 misses

It reads +76.0 to +80.8 ps at SS and +38.7 to +42.8 ps at FF (before, +5.3 to +80.0 and +1.5 to +93.3). Two
things set it apart from the table. First, it takes the partition's own mean from the partition's database timed
with its constraint file, which drives ``clk`` from a ``BUFx2``. Timed without that driver, as the views are
written, the partition's registers average 225.9 to 236.9 ps at SS for 0 to 40 ps of input slew, against 316.3 ps
with it. The view gives 236.7 ps. At the top, the pin is driven by a branch buffer at 28 ps of slew, so the driver
adds 79.6 ps at SS and 20.5 ps at FF that the layout does not have. Second, it estimates the clock wires at the
platform's 51 ohm/um. Less the driver, its figures are -3.6 to +1.2 ps at SS and +18.2 to +22.3 ps at FF. The
report is not changed here, and it fails until its partition mean leaves the driver out.

At 51 ohm/um the four pins arrive 49.8 to 51.6 ps later than with M5 wires and the top's registers 38.9 ps later,
so the copies stay together and move 11 to 13 ps against the top. A first build with branches of unequal length
(92 to 388 um from the ``clk`` pin, the near ones padded with ``BUFx4f``) balanced as well on M5 wires (-17.1 to
-4.5 ps at SS), but its pins moved 18 to 58 ps under the other estimate, and the skew report read its copies
29 ps apart.

Not checked
-----------

Routing, extraction, sign-off timing and flat timing were not run, so the partition offsets, the ring_clk slew
and the port skew are estimates from placement. The ring_clk registers were not moved: the placement paragraph is
unchanged, and the registers stay in their two groups beside the ring pins and in the band. The ring_clk registers
now spread 308.2 to 348.4 ps at SS (before 308.2 to 331.0 ps), and 71.2 ps in the skew report's estimate (before
36.0 ps). The hold repair after the tree absorbed that. The scan shift simulation and the chain check were not run
on this database.
