gossamer placement of the restructured loop
===========================================

The restructured loop (read picks for the four ready combinations, selected by the readies) landed at
``CONTEXTS`` = 6, and the top resynthesized to 30,330 cells in its own module. Its global placement in the
314.5 x 267.3 um die diverged:

.. code-block:: text

   [INFO GPL-1012] Total routability artificial inflation: 4105.34 (+75.88%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The first RTL had already needed +36% of routability inflation there, with 4.5% of the tiles overflowed, so the
55 um band was too small for the logic and the wires that meet in it. The band was raised to 75 um (die
314.496 x 287.28 um). The overflowed tiles fell to 0.8%, but the routability loop still inflated the cells by
69% and diverged again. Placement of the top is now driven by timing alone, and congestion is judged at global
route.

.. list-table::
   :header-rows: 1

   * - run
     - band (um)
     - overflowed tiles
     - inflation
     - result
   * - first RTL
     - 55.4
     - 4.5%
     - +36%
     - placed, WNS -730 ps
   * - restructured loop
     - 55.4
     - not reported
     - +76%
     - diverged
   * - restructured loop
     - 75.3
     - 0.8%
     - +69%
     - diverged
   * - restructured loop, timing only
     - 75.3
     - not used
     - none
     - placed, WNS -116 ps, TNS -51 ns

.. image:: images/gossamer-place-3.png
   :width: 600

The worst paths are now logic, not the late readies: ``u_stream_scheduler.bank_open`` through 28 cells to a
context's ``load_index`` (-116 ps), and the scheduler to the request path (-109 ps). They went to the RTL's owners.
The floorplan and scan check passes: 15 chains, the longest 480 flops, channels of 11.98 and 12.00 um. The
timing-only placement packs the band's logic into its middle at the target density of 0.60. Global route of
that placement (outside the flow, ten congestion passes) left a small overflow, mostly on M6 where the channels
cross, and lost 60 ps of setup to the routed wires:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              818490        225823           27.59%             2 /  0 / 38
   M6             1113431        163278           14.66%             2 /  0 / 113
   Total          6307470       1133122           17.96%             6 /  0 / 175
   worst slack max -177.47

Of the 162 congested tiles, 155 lie between x 100 and 200 um and y 50 and 150 um, around the crossing of the
channels, where the request buses to the south row meet the ring wires; 68 are tiles of no capacity. The clock
tree and routing of the top were not run.
