gossamer sign-off, sixth pass
=============================

``signoff run signoff/gossamer.toml -j 14 --out build/signoff/gossamer --record`` on the sixth pass's final
database (``make -f flow/flow.mk gossamer-final FLOW_CORES=12``, flow of commit 89ec0c9 with the repair stage's
full global route of commit d5f9dfd; run ``gossamer-route-6``). The run took 17 minutes at 14 jobs, the DRC deck
being the last check to finish, and wrote the top's rows into ``runs/signoff.csv``.

.. image:: images/gossamer-signoff-2.png
   :width: 600

The final database (``6_final.odb``), drawn by ``make -f flow/flow.mk gossamer-image IMAGE_STAGE=6_final``.

.. code-block:: text

   SIGNOFF FAIL gossamer (not signed off): 26 passed; failed: record; open: slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, faults
   OPEN  slack       setup/func/SS: -0.19918 ns, g_context[5].u_stream_context.endpoint[1]$_DFF_P_/QN to
                     u_request_path.g_partition[2].write_offset[3]$_DFF_P_/D; 1763 of 17174 endpoints miss, by 131.3 ns
                     hold/func/FF: -0.032772 ns, g_context[3].u_stream_context.link[0]$_DFF_P_/QN to
                     g_context[3].u_stream_context.link[2]$_DFF_P_/SI; 22 of 16917 endpoints miss
   OPEN  clocks      slew/func/TT: 222.52 ps (at most 60), g_context[0].u_stream_context.color[3]$_DFF_P_/CLK; 27 of 7608
                     port_skew/func/SS/clk: 0.067408 ns (at most 0.05555); 191 of 3876 port registers over
   OPEN  electrical  slew/func/SS: 285 pins over; worst _44859_/A 0.5768 ns (at most 0.32)
   FAIL  record      fail pending/*: nothing fails under the pending row gossamer:record: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (func)
     - -199.2 ps / +86.8 ps (repair stage) / +154.3 ps (repair stage)
   * - hold slack, worst (FF)
     - -32.8 ps, 22 endpoints
   * - clock-pin slew at TT, port skew at SS
     - 222.5 ps (27 pins), 67.4 ps (191 registers)
   * - IR drop
     - 1.45%
   * - router violations, DRC, LVS
     - 0, pass, pass
   * - gate-level simulation, equivalence, bench
     - 24 of 24, pass, 16 of 16
   * - power (bench ``test=workload``, TT)
     - 161.1 mW
   * - placed cells, utilisation
     - 51,102, 74.6%

The ``record`` failure is the pending row for the missing rows of ``runs/signoff.csv``, which this run wrote; the
row is removed. Slack, clock-pin slew, port skew and data slew stay open as listed in ``signoff/pending``
(run ``gossamer-route-6`` gives their causes). The project's own checks were not run on this final database in
this session.
