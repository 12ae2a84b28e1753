gossamer late change, netlist edit with the hold clear, on the eighth pass's clock tree
=====================================================================================

The late change's ECO RTL now ends every bank hold at a pick that grants the ingress walk at the priority level
(the plan, RTL freeze, fourth correction). The netlist edit (``flow/scripts/eco_late_change_edit.tcl``, commit
2908e05) was brought up to it and tried on the eighth pass's clock-tree database with
``make -f flow/flow.mk gossamer-eco-trial ECO_TRIAL_VARIANT=eco-trial-hold FLOW_CORES=2``, after the ECO RTL was
synthesized into the variant ``eco-synth``.

.. image:: images/gossamer-eco-trial-4.png
   :width: 600

The edited clock-tree database (``eco-trial-hold/4_cts_eco.odb``), the 110 added cells in magenta, drawn 2 um wide:
the cells' names are those of the edited database that the base ``4_cts.odb`` does not hold, passed to
``flow/scripts/layout_boxes.tcl`` as ``LAYOUT_MARK_INSTS`` and drawn by ``flow/scripts/layout_image.py``, as
``make gossamer-image`` does for the base variant.

The registered ``bank_open`` (free and not held) follows the hold, so the edit changes both. It decodes the clear
from the level flag's inverted output and a buffered copy of the pop, widens each of the 16 hold registers' reset
AND gates to an AND3 with the clear's inverse, and replaces each of the 16 ``bank_open`` reset OR gates with an
AO211 that also takes the clear and the bank's free select. The clear then adds no gate at the end of the loop.

Equivalence, ``signoff run signoff/gossamer_eco.toml --only lock,design,equiv`` on the edited database:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 23 s
   registers 7609 of 7609 registers' next states proved equal to the synthesised netlist

The edit before this change, on the same database, failed the same check on exactly those 32 registers
(``32 of 7609 registers' next states differ ... u_stream_scheduler.bank_open[0], ...``).

.. list-table::
   :header-rows: 1

   * - placement parasitics, SS unless named
     - before the change
     - edit without the hold clear
     - edit with the hold clear
   * - cells added / moved (at most 300)
     - 
     - not counted on this database
     - 110 / 0 (32 base gates replaced)
   * - top WNS / TNS
     - -44.0 ps / 9.66 ns
     - -45.1 ps / 10.00 ns
     - -45.1 ps / 10.21 ns
   * - every cell of the change
     - 
     - +48.5 ps
     - -39.0 ps (FF +21.2 ps)
   * - pop path
     - -0.9 ps
     - -3.6 ps
     - -6.9 ps
   * - top hold WNS at FF
     - -31.85 ps
     - not run
     - -31.85 ps

The change's worst path now runs through bank 15's free select into its new AO211 at ``bank_open[15]``, and misses
by 39.0 ps on placement parasitics, inside the top's unchanged WNS. The ingress-head-to-order path lost 63 ps
(+47.8 ps), likely from the flag's inverted output now also driving the clear's inverter. Two earlier forms were
equivalent and dropped: a gate after the reset gate (top WNS -62.0 ps) and clear gates driven straight from the
pop (the existing pop path into the fabric port at -27.9 ps).

Not run: the edit on the routed or final database (it stops with an error if the repair stage has buffered the
nets that it looks for), the routed ECO, its bench and its full sign-off.
