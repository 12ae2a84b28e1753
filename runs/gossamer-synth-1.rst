gossamer first synthesis
========================

The top was synthesized with the partition as a black box from its slow Liberty view, LVT and RVT cells only.
It gave 33,178 cells (4,793 um²), 7,912 flops and 75 clock gates, about twice the specification's estimate of
16,000 cells, and 7,904 scan flops against the plan's 4,650. The size check allows 48,000 cells, so the count
stands, but the chains do not: 14 chains on ``clk`` hold 539 or 540 flops each after stitching, over the
limit of 500. The top needs 16 chains on ``clk`` or fewer contexts.

Before any wire, with ideal clocks, 554 endpoints failed setup:

.. code-block:: text

   u_fabric_port.slot_data[1][10]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L) 1065.11 1488.55 -423.44 (VIOLATED)
   Startpoint: u_stream_scheduler.hold[2]$_SDFF_PN0_

The worst path runs through 36 cells, from the scheduler's bank-hold bits through both read picks, the write
pick and the ingress dequeue into the fabric slot registers. It is the single-cycle loop of the first RTL, which
the plan closes by restructuring, so the paths went to the RTL's owners and not into the flow.

The floorplan's setup repair worked on these paths for over 30 minutes and gained 60 ps:

.. code-block:: text

   Iter | ... |    WNS   |   StTNS    | ...
      0*| ... | -423.439 |   -70229.4 | ...
    170*| ... | -363.868 |   -62968.7 | ...

The run was stopped, and the top's floorplan now only strips the synthesis buffers (``REMOVE_ABC_BUFFERS``) until
the restructured loop lands. Slang needed the partition left out of the top's sources: with ``bank_group.sv``
listed, it elaborates the partition's submodules even for a black box and stops on them.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - area (um²)
     - flops
     - worst setup, ideal
   * - ``gossamer``, own logic
     - 33,178
     - 4,793
     - 7,912
     - -423 ps (554 endpoints)

This run is synthesis only, so there is no layout to draw.
