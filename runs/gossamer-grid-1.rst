gossamer grid, first revision
=============================

The top's second final database read 3.07% of static IR drop on VDD and 2.64% on VSS in ``signoff`` (the run of
``runs/gossamer-route-2.rst``), against the top's share of 2%. With the partition's own 0.33% the rail exceeded the
specification's 3%. This run finds where the drop built up and changes the top grid
(``flow/scripts/gossamer_pdn.tcl``) to bring it under the share.

.. image:: images/gossamer-route-2.png
   :width: 600

The second final database whose grid was replaced for the IR runs; the picture shows its cells and macros, not the
grid.

Where the drop was
------------------

The check feeds each net over its M9 pins for their whole length, so M9 itself drops nothing. The drop lies below
it, and the worst instances were the four partitions and the two queues:

.. code-block:: text

   u_bank_group_3 VDD M1 236.6610 85.4080 21.47 mV        (VDD.voltage.csv)
   u_bank_group_2 VSS M1  77.8230 85.7680 18.47 mV        (VSS.voltage.csv)
   u_fabric_port.u_ingress_queue.u_macro VDD 16.41 mV

The currents (``VDD.current.csv``) show the cause. The analysis draws a block's current from the middle of each of
its supply pins, which for the partition is the middle of each 0.12 um M5 pin (y = 48.33 um in the partition). In
the south row that point lies 4.0 um below one stack of the mesh and 6.5 um above the next, and each of the 27 VDD
pins of a partition carried about 1.6 mA along that stretch of M5 (3.9 ohm/um):

.. code-block:: text

   M5 237.588 46.84 M5 237.588 53.33 6.634e-04
   M5 237.588 53.33 M5 237.588 57.32 9.444e-04

The upper segment alone is about 14.5 mV of the 21.5 mV. The rest is the stack (V5, V6, V7) and the M8 strap between
two M9 straps. The north row was better only because its pins' middle lies nearer a stack (2.8 um for VDD, 1.2 um
for VSS). The queues behave the same way on their M4 rails: each rail's 0.67 mA is drawn at the macro's middle,
2.2 and 3.2 um from the mesh's two M5 straps, and then runs up to 5.4 um along them to a stack.

What changed
------------

- One pair of M8 straps (0.64 um wide, 0.5 um apart, VSS below VDD) now crosses each row of partitions at the
  height of the pins' middle, so that a stack lands on it. In the south row the pair is centred on the pins' middle
  (53.33 um), and each net's stack stands 0.57 um from it. In the north row the mesh's VSS strap stands only 0.8 um
  above the middle (162.80 um), so the pair is centred 161.51 um to keep 1.2 um from it: the VDD stack stands 0.72
  um below the middle, and the VSS stacks 1.86 um below and 1.2 um above it. The script finds the rows and the
  pins' middle from the placed partitions.
- The queues have a macro grid of their own, with M5 pairs every 1.08 um across the macro in place of the mesh's
  straps every 5.4 um, and stacks from them to the M8 mesh.
- Elsewhere the mesh (M1, M2, M5, M8 at offset 0.92 um, M9) and the M9 pins are unchanged, so every stack on the
  partitions and every feed point stays where it was.

pdngen leaves out an M8 strap that comes within about 1 um of another net's strap without any message: a pair 1.0
um from the mesh was missing from the database, one at 1.2 um was there. The script keeps 1.2 um. The pair's own
spacing of 0.5 um meets the technology LEF's table for wide M8; the kit's KLayout deck asks 1 um (M8.S.8), which the
mesh's 0.8 um already breaks and which ``signoff`` counts among the rules that stock blocks break.

A further change, three more M8 pairs across the band over the queues, gave the same worst drop (the partitions
then bind) and was left out, since its 388 stacks would take M6 and M7 in the congested band.

Method
------

The grid was measured on the second final database, with its placement and the same power: the supply special
wires and M9 pins were removed, the grid script and ``flow/scripts/pdn_via_trim.tcl`` were run on it, and
``analyze_power_grid`` was run with the resistances that ``signoff`` uses, the instance powers of its power check
(partitions 31.65 mW each, store 5.55 mW, queues 6.97 mW each) and the M9 pins as sources. On the old grid this
reproduced the check's figures to the 10 uV (3.067% and 2.639%, 21.47 and 18.47 mV). The new grid was then judged
by ``signoff run signoff/gossamer.toml --only ir`` on that database (``build/signoff/grid-ir``), which gave the
same figures as the script:

.. code-block:: text

   drop/VSS pass 1.4024 % (at most 2), 9.82 mV at u_bank_group_0 (77.823, 195.238)
   drop/VDD pass 1.4479 % (at most 2), 10.1 mV at u_bank_group_1 (236.661, 194.878)
   pending/* fail nothing fails under the pending row gossamer:ir: remove the row

The last item fails only because the pending row of the old database's miss still stands. It stays until the top's
layout with this grid passes the check. The grid check (``--only grid``, check_power_grid on each supply) passed on the same
database, 7 of 7 items.

The top's floorplan stage ran with the new script (the flow's ``do-floorplan`` on the second pass's synthesized
netlist): the grid of ``2_floorplan.odb`` has the same
straps and vias as the measured one, and ``pdn_via_trim.tcl`` trims it as before (two via definitions from 10 to 8
rows, 3,204 M6 fills redrawn; the new 0.64 um straps take 8 rows of cuts and need no trimming). The partition's
feed points were written again from that floorplan (the command of ``make feed-points``): 27 points a net are added at the pair
(y = 47.76 and 48.90 um in the partition), none moves. The partition's IR check was run again with them
(``signoff run signoff/bank_group.toml --only ir``, partition database of the last signed-off build).

Results
-------

.. list-table:: Worst static drop, mV (own script, second final database)
   :header-rows: 1

   * - instance
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - ``u_bank_group_0`` (north-west)
     - 18.35
     - 9.75
     - 13.46
     - 9.82
   * - ``u_bank_group_1`` (north-east)
     - 18.70
     - 10.14
     - 13.17
     - 9.60
   * - ``u_bank_group_2`` (south-west)
     - 21.17
     - 9.38
     - 18.47
     - 9.80
   * - ``u_bank_group_3`` (south-east)
     - 21.47
     - 9.85
     - 18.25
     - 9.56
   * - egress queue
     - 15.12
     - 5.61
     - 15.36
     - 5.51
   * - ingress queue
     - 16.36
     - 6.93
     - 15.96
     - 5.35
   * - descriptor store
     - 3.98
     - 3.98
     - 4.22
     - 4.22
   * - standard cells
     - 6.28
     - 5.54
     - 7.16
     - 6.15

.. list-table:: Drop against the limits
   :header-rows: 1

   * - check
     - before
     - after
     - limit
   * - top, VDD (``signoff``)
     - 3.07%
     - 1.45%
     - 2%
   * - top, VSS (``signoff``)
     - 2.64%
     - 1.40%
     - 2%
   * - partition, VDD
     - 0.33%
     - 0.30%
     - 1%
   * - partition, VSS
     - 0.31%
     - 0.29%
     - 1%
   * - rail, top and partition (VDD)
     - 3.40%
     - 1.75%
     - 3%

With the partition pairs alone the partitions fell to 9.4 to 10.1 mV, and the queues (16.4 mV) became the worst;
their own grid took them to 7 mV.

Not checked
-----------

- DRC and LVS of the new grid, and routing: the layout was not run past the floorplan. The new stacks (116 a net on
  the pairs, 36 a net under the queues) take M6 and M7 where they stand, and the queue grid puts 8 M5 straps a net
  over each queue in place of 2. The effect on global routing is not measured.
- The measured database keeps its old signal wires, which the new stacks may cross. It served the IR analysis
  only, which reads the supply nets' shapes.
- The figures rest on the macros' assumed power and the partition's own run, as before, and are estimates.
- The sources are unchanged: every M9 pin over its whole length.
