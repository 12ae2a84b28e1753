gossamer first placement
========================

The top was placed twice on the same floorplan. In the first placement the core and fabric budgets were missing:
the SDC filtered the ports with ``direction == in`` and ``out``, which OpenSTA does not know, so the filters matched
nothing and the ports had no delays. The early sign-off run showed it:

.. code-block:: text

   fail input_delay/func: 183 inputs have no set_input_delay: core_rd0_ready, core_rd1_ready, ...
   fail output_delay/func: 325 outputs have no set_output_delay: core_done_ctx[0], ...

With ``input`` and ``output`` in the filters the early run passes, and the second placement is timed against the
specification's budgets. Both placements fail by the single-cycle loop of the first RTL, which needs the
restructuring that the plan gives it, not repair:

.. code-block:: text

   Startpoint: core_rd1_ready (input port clocked by clk)
   Endpoint: u_request_path.req_write_data[30]$_SDFF_PN0_
   wns max -729.86

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - worst group
   * - ports without budgets
     - -668
     - -313
     - ``g_context`` to ``u_fabric_port``
   * - ports with budgets
     - -730
     - -359
     - ``core_rd*_ready`` to ``u_request_path``, 239 endpoints

.. image:: images/gossamer-place-2.png
   :width: 600

The band holds the top's own logic, with the fabric queues and their logic at the west end, the contexts in the
middle, the scheduler beside the descriptor store and the ring node at the east end. The channels hold the
repeaters of the request and return buses and of the ring. The floorplan check passes except for the chains:
14 chains on ``clk`` hold 539 or 540 flops. Not run on the top yet: the clock tree, routing and sign-off, which
wait for the restructured loop and the chain count.
