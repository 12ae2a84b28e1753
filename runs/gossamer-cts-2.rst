gossamer clock tree with repair
===============================

The top was rebuilt from synthesis at commit d85ccd1 and taken through its clock tree with the flow's repair
(``make gossamer-cts FLOW_CORES=8``). Two settings followed from the trial trees of ``gossamer-place-4``.

Placement repair now works to 80 ps of setup margin. A placement at -3.5 ps had fallen to -85 ps once the tree
was built, with 1,209 endpoints failing, and the repair after the tree worked through them at about 20 s an
iteration. The tree costs the top that much because its registers wait for the partitions' internal latency and
the 5% OCV then acts on long clock paths that share little. With the margin, placement repair reached +68 ps
within its own estimate in 178 s, and the placed database times at +62 ps at the slow corner with ideal clocks.

The tree is built of ``BUFx12f`` with a ``BUFx16f`` root, and the clock wires are estimated on M5.

.. image:: images/gossamer-cts-2.png
   :width: 600

.. code-block:: text

   [INFO RSZ-0094] Found 18 endpoints with setup violations.
       final |  1 |   30 |  0 |  0 |  2 | +0.0% |   0.351 |  0.0 |  0.0 |  0 |
   [INFO RSZ-0046] Found 2098 endpoints with hold violations.
       final |  0 | 2610 |  0 | +0.3% |  10.005 |  0.000 |
   [INFO RSZ-0032] Inserted 2610 hold buffers.
   worst slack max 0.35
   worst slack min 10.00

.. list-table::
   :header-rows: 1

   * - figure
     - ``gossamer-cts-1``
     - this run
   * - setup after the tree, before repair
     - -391 ps (flow only), 3,636 endpoints
     - 18 endpoints, -11 ps
   * - setup after repair
     - not reached
     - +0.35 ps
   * - hold endpoints before repair
     - 7,496
     - 2,098
   * - hold buffers
     - 4,360, stopped at -114 ps
     - 2,610, +10.0 ps
   * - ``clk`` register arrivals at SS (own script)
     - 518 to 657 ps
     - 641.6 to 738.3 ps, mean 684.9
   * - ``clk`` register arrivals at FF
     - 343 to 428 ps
     - 405.5 to 499.3 ps, mean 447.4

The project's skew script (``scripts/skew_report.sh gossamer --odb .../4_cts.odb``, placement parasitics) found
the port registers within 53.4 ps of the level's mean at the slow corner and 51.9 ps at the fast one, and the
partitions' registers later than the top's mean by +67.1, +23.5, +73.7 and +6.3 ps (slow). Its limit for a
partition is 30 ps, so two copies miss. Its run also counted the four spare flops, whose clock pins are tied low,
as registers without a clock; the script now leaves them out.

Not run in this record: routing, extraction, sign-off timing.
