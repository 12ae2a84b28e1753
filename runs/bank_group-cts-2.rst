bank_group clock tree and hold
==============================

The second placement (density 0.45, signal pins on M5 alone) placed with +278 ps of setup slack. Its clock tree
then failed in hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 1613 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3462 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Sorting the violations before repair showed three groups: the 382 request inputs (worst -61 ps, the input
registers behind their clock gates arrive up to 23 ps after the mean that the zero minimum input delay counts
from), 151 scan-in pins between clock-gate groups (worst -51 ps), and about 450 bank inputs (``wd_in``,
``addr_in``, worst -34 ps). The last group was new. The tree builder had put the four banks on its macro tree and
delayed that tree to the registers' latency (about 300 ps at the slow corner), so every bank input needed its
50 ps of hold from buffers. In the first run the banks had happened to be clocked 140 ps early.

The banks are now taken off the clock before the tree is built (``pre_cts.tcl``) and hung on one BUFx12f per
pair at the clock root (``bank_group_clock.tcl``), about 200 ps ahead of the registers at the slow corner. That
gives the bank inputs their hold and the read path more setup, and costs the write path nothing, since flop to
bank is a short path. The hold margin went from 15 to 10 ps.

.. list-table::
   :header-rows: 1

   * - run
     - hold endpoints before repair
     - hold buffers
     - worst hold after repair
     - worst setup after repair
   * - banks on the macro tree, margin 15 ps
     - 1,613
     - 3,462, stopped (RSZ-0060)
     - below zero
     - not reached
   * - banks at the root, margin 10 ps
     - 844
     - 1,903
     - +10.0 ps
     - +79.3 ps

Register clock arrivals after the tree, from the first try: 246 to 292 ps at the slow corner (mean 270) and
148 to 189 ps at the fast corner (mean 166). The request inputs still take most of the hold buffers, about four
each; they stay, because the minimum input delay of zero is what the top's launching register can promise.

No layout picture was kept of this run: its database was replaced by the next run before it was drawn. The latest partition layout is in ``runs/bank_group-run-4.rst``.
