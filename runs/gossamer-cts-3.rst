gossamer clock tree with partition branches
===========================================

The top's clock tree was built again on the placed database of the second layout pass (RTL of commit d85ccd1),
with the partition views that pass used. The stage keys of the earlier stages were not in this build, so the
flow's ``orfs`` macro ran the stage directly (``do-cts``, ``FLOW_CORES=4``). The stage took 14.5 minutes, 13.6 of
them in ``post_cts.tcl``.

Cause
-----

The tree builder put the four partition clock pins on its macro tree together with the 46 clock gates, in
clusters of up to four sinks across as much as 292 um, and balanced them through its estimate of those long
wires. After routing, the copies were clocked 87 ps apart, and the hold misses on the return data followed from
copy 0 being early. At the clock tree stage, each copy's registers (pin arrival plus the view's insertion delay,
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
- The partitions get branches of their own from one ``BUFx16f`` beside the ``clk`` pin, down the band and along
  the channels, with a ``BUFx12f`` every 40 um. The script reads the insertion delay from the views
  (``max_clock_tree_path`` on ``clk``). It then delays the whole top tree at its root until the farthest branch
  can keep up (12 ``BUFx16f``), and pads the nearer branches with ``BUFx4f`` beside their pins. A copy's offset is
  balanced on its mean over SS and FF, because the partition's tree scales less between the corners than the top's.
- Every ring_clk register more than 20 um from its leaf buffer gets a ``BUFx12f`` beside it, shared by all such
  registers of the leaf in the same 20 um square (20 buffers).

.. code-block:: text

   gossamer_clock: u_desc_store.u_sram.u_macro clocked +15.0 ps from the mean of its 1564 registers (slow)
   gossamer_clock: u_fabric_port.u_egress_queue.u_macro clocked -2.6 ps from the mean of its 140 registers (slow)
   gossamer_clock: u_fabric_port.u_ingress_queue.u_macro clocked -13.4 ps from the mean of its 180 registers (slow)
   gossamer_clock: round final, u_bank_group_0/clk registers from the top's mean: slow -8.7 fast +6.5 ps
   gossamer_clock: round final, u_bank_group_1/clk registers from the top's mean: slow -5.6 fast -1.3 ps
   gossamer_clock: round final, u_bank_group_2/clk registers from the top's mean: slow -14.0 fast +11.0 ps
   gossamer_clock: round final, u_bank_group_3/clk registers from the top's mean: slow -15.2 fast +10.0 ps
       final |       0 |       5 |        1 |      0 |     1 |    +0.0% |    1.162 | ...
       final |       0 |    1200 |            0 |    +0.1% |  10.006 |   0.000 | ...
   [INFO RSZ-0032] Inserted 1200 hold buffers.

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
     - -17.1 to -4.5 ps
   * - the same at FF
     - -15.5 to +24.8 ps
     - -1.3 to +9.9 ps
   * - the same at TT
     - -31.1 to -7.8 ps
     - -1.5 to +1.2 ps
   * - partition clock pin slew, SS
     - 25.5 to 311.4 ps
     - 27.8 to 64.2 ps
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
     - 1,200
   * - slack in one-corner sessions, SS / FF / TT
     - setup +0.8 / +185.3 / +186.7 ps, hold +10.1 / -11.4 / +12.1 ps
     - setup -1.2 / +251.3 / +168.9 ps, hold +24.8 / +6.5 / +15.6 ps

The project's skew report (``scripts/skew_report.sh gossamer``) still fails on this database:

.. code-block:: text

   skew_report: u_bank_group_0 clock pin 390.6 ps + own mean 316.3 = 707.0 ps, +75.1 ps from the top's mean
   skew_report: u_bank_group_2 clock pin 398.7 ps + own mean 316.3 = 715.0 ps, +83.1 ps from the top's mean
   skew_report: FAIL gossamer slow, 4 misses
   skew_report: u_bank_group_2 clock pin 278.2 ps + own mean 179.8 = 458.0 ps, +47.7 ps from the top's mean
   skew_report: FAIL gossamer fast, 2 misses

It reads +54.1 to +83.1 ps at SS and -6.0 to +47.7 ps at FF (before, +5.3 to +80.0 and +1.5 to +93.3). Two things
set it apart from the table. First, it takes the partition's own mean from the partition's database timed with
its constraint file, which drives ``clk`` from a ``BUFx2``. Timed without that driver, as the views are written,
the partition's registers average 225.9 to 236.9 ps at SS for 0 to 40 ps of input slew, against 316.3 ps with it.
The view gives 236.7 ps. At the top, the pin is driven by a branch buffer at 28 to 64 ps of slew, so the driver
adds 79.6 ps at SS and 20.5 ps at FF that the layout does not have. Second, it estimates the clock wires at the
platform's 51 ohm/um. Less the driver, its figures are -25.5 to +3.5 ps at SS and -26.5 to +27.2 ps at FF. The
report is not changed here.

The two wire estimates differ most on the long branches. At 51 ohm/um, the pins of copies 2 and 3, 388 um of
branch from the ``clk`` pin, arrive 58 ps later than with M5 wires, the top's registers 39 ps later, and the pin of
copy 1, which is mostly padding, 18 ps later. The balance therefore rests on the wire estimate by about 20 ps at
each copy, and must be confirmed on the routed database. Branches of equal length to the four copies would remove
that difference.

Not checked
-----------

Routing, extraction, sign-off timing and flat timing were not run, so the partition offsets, the ring_clk slew
and the port skew are estimates from placement. The ring_clk registers were not moved: the placement paragraph is
unchanged, and the registers stay in their two groups beside the ring pins and in the band. The ring_clk registers
now spread 308.2 to 348.4 ps at SS (before 308.2 to 331.0 ps), and 71.2 ps in the skew report's estimate (before
36.0 ps). The hold repair after the tree absorbed that. The scan shift simulation and the chain check were not run
on this database.
