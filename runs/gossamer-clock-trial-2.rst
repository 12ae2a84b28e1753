gossamer clock trial 2: local buffers fed from above their leaf (not adopted)
===========================================================================

The seventh pass's sign-off (run ``gossamer-signoff-4``) traced its setup and port-skew losses to the local clock
buffers of ``flow/scripts/clock_leaf_buffers.tcl``: they hang below the tree's leaf buffers after the tree is
balanced, and every one of the 312 register-launched missing setup paths at SS started at a register on one of
them. This trial fed those buffers from higher up the tree instead, built a clock tree with it and judged it at
global route against the seventh pass's own trial (run ``gossamer-clock-trial-1``). It lost setup at global route
and was not adopted; the chain keeps the seventh pass's script.

The change (commit d4dc9f9)
---------------------------

A first form fed every local buffer from its leaf buffer's input net, and from the net above that while its
registers stood more than 10 ps after the mean of the ``clk`` registers at SS. Tried on the seventh pass's
clock-tree database with a scratch script (placement parasitics, slow corner alone), the lone local buffers came
within 4 ps of the mean (``clk_leafbuf17290``: +29.6 to +2.5 ps), but where eight to twelve of them joined one
net of a descriptor clock its input slew rose to 110 to 214 ps and they arrived later than before
(``clk_leafbuf17292``: +30.4 to +71.0 ps). 44 of the 67 moves were undone.

The committed form groups the local buffers of one leaf input net within one 40 um column under a ``BUFx16f``
trunk buffer at their centroid, fed from the net above that input net, so that they are two stages from there as
the leaf's own registers are; a lone local buffer is fed from the leaf's input net itself. Each feed then moves one
net up (if late) or back down (if early) where that brings its registers closer to the mean, twice at most.
``make -f flow/flow.mk gossamer-cts FLOW_CORES=4`` in a separate build folder seeded with the seventh pass's
placement (inputs otherwise those of commit 14e49cc) took 19 min 50 s:

.. code-block:: text

   clock_leaf_buffers: 81 buffers for 184 clk registers more than 20 um from their driver
   clock_leaf_buffers: 34 feeds (20 trunks) for 81 local buffers, 0 left below their leaf
   clock_leaf_buffers: round 1: 13 feeds moved, 3 undone
   clock_leaf_buffers: round 2: 8 feeds moved, 8 undone
   clock_leaf_buffers: worst local group +20.1 ps from the clk registers' mean (slow)
   worst slack max 0.76
   worst slack min 10.00

On placement parasitics the local groups stood -10.3 to +20.1 ps from the mean (median +5.6 ps), against -3.7 to
+39.0 ps (median +25.1 ps) below their leaves on the seventh pass's clock-tree database; the clock tree stage
met setup (+0.76 ps against +1.66) and hold (+10.00 ps, 1,279 hold buffers against 1,329).

Judged at global route
----------------------

``make -f flow/flow.mk gossamer-clock-control FLOW_CORES=4`` routed this clock-tree database globally with the
flow's slew repair and ``flow/scripts/clock_trial_grt.tcl`` (34 min; no overflow, 1,009,338 um). Against the
seventh pass's tree (the trial column of run ``gossamer-clock-trial-1``):

.. list-table::
   :header-rows: 1

   * - on the global routes, after the slew repair
     - seventh pass, local buffers below the leaves
     - this trial, local buffers fed from above
   * - worst clock-pin slew, worst corner
     - 40.7 ps, none over 60 ps
     - 38.0 ps, none over 60 ps
   * - setup WNS / TNS at SS
     - -171.5 ps / -125.5 ns
     - -190.6 ps / -164.6 ns
   * - setup to ``u_request_path.g_partition[2].write_offset[3]`` at SS
     - -150.6 ps
     - -168.5 ps
   * - worst hold (FF)
     - -55.8 ps
     - -33.2 ps
   * - hold ``link[0]`` to ``g_context[3]...link[2]/SI`` at FF
     - +34.2 ps
     - +13.0 ps

The clock arrivals at SS on the same global routes, from ``make -f flow/flow.mk gossamer-arrivals`` (the read-only
``flow/scripts/arrival_probe.tcl``, committed with this record; the seventh pass's figures from the same code run as
a scratch script on that trial's global-route database; the probe stops on an unknown ``ARRIVAL_PARASITICS``, seen
once with ``wire``):

.. list-table::
   :header-rows: 1

   * - clk registers, mean / max arrival at SS
     - seventh pass
     - this trial
   * - on the free-running tree's leaves (2,072)
     - 636.6 / 696.4 ps
     - 639.5 / 693.7 ps
   * - on the descriptor clocks' leaves (570)
     - 627.5 / 644.5 ps
     - 646.3 / 667.9 ps
   * - on the other gated clocks' leaves (4,426)
     - 619.2 / 641.7 ps
     - 623.3 / 643.8 ps
   * - on local buffers (184)
     - 661.6 / 755.6 ps
     - 660.4 / 700.5 ps

The trunks took the latest local register from 755.6 to 700.5 ps but left the local registers' mean where it was,
and the descriptor clocks' own registers came 19 ps later, since the trunks hang on those trees' upper nets. The
worst setup path now starts at ``g_context[0].u_stream_context.endpoint[0]``, whose trunk ``clk_trunkbuf17372``
(fed from the descriptor clock's root net) takes 100.2 ps on the global routes, where the placement estimate had
read that feed 10 to 42 ps early:

.. code-block:: text

   37.3  557.8 ^ clkbuf_0_g_context[0].u_stream_context.descriptor_clock/Y (BUFx16f_ASAP7_75t_L)
  100.2  658.0 ^ clk_trunkbuf17372/Y (BUFx16f_ASAP7_75t_L)
   22.3  680.3 ^ clk_leafbuf17294/Y (BUFx12f_ASAP7_75t_L)
   0.4  680.8 ^ g_context[0].u_stream_context.endpoint[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
       -190.6   slack (VIOLATED)

Result
------

Not adopted: setup at SS lost 19 ps of WNS and 39 ns of TNS at global route, though hold gained 22 ps. The
placement estimate that the clock-tree stage balances on (clock wires on M5) reads the long feeds of these
registers 60 to 140 ps early against the global routes, so no balancing on it can place them; the registers stand
up to 80 um from every leaf of their context's tree (a count with a scratch script on the seventh pass's
clock-tree database: 108 of the 162 descriptor-clock registers on local buffers have no leaf of their own
descriptor clock within 20 um). The script returns to the seventh
pass's form in the commit after this record. Not tried: balancing the local buffers on the global routes'
parasitics, after global routing; clock-gate copies beside the far registers; keeping those registers near their
tree in placement.

.. image:: images/gossamer-clock-trial-2.png
   :width: 600

The trial's clock-tree database (before global routing), drawn with ``flow/scripts/layout_boxes.tcl`` and
``flow/scripts/layout_image.py`` with the 81 local buffers and 20 trunk buffers marked in magenta, in the band's
context logic.
