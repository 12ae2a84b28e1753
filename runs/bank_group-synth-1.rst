bank_group first synthesis
==========================

The first synthesis of the partition ran with ``ASAP7_USE_VT = LVT RVT SLVT`` and ``CORNER = WC``, as the flow
stands, and gave 14,095 cells, 1,654 um² and 1,516 flops. ABC had mapped 4,906 of those cells, 34.8% of them, to
SLVT before any repair, so the share would have passed the specification's 35% as soon as placement and the clock
tree added their buffers.

ABC picks the fastest cell of equal area, so it uses SLVT wherever a path has any weight. The synthesis stage now
adds ``*_ASAP7_75t_SL`` to its own dont-use list (``FLOW_SYNTH_DONT_USE`` in ``flow/flow.mk``), and the later stages
keep SLVT available, so that only repair places it on the paths that need it.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - area (um²)
     - flops
     - SLVT
   * - SLVT in synthesis
     - 14,095
     - 1,654
     - 1,516
     - 4,906 (34.8%)
   * - SLVT kept for repair
     - 14,097
     - 1,647
     - 1,516
     - 0

The next landing of the partition RTL, with its reset registered locally, synthesized to 14,980 cells, 1,698 um²
and 1,517 flops. That count sized the outline (:doc:`bank_group-place-1`) and the four scan chains.

This run is synthesis only, so there is no layout to draw.
