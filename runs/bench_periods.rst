The bench at three core periods
===============================

``make bench-periods`` on commit d7e99b3 ran both releases' benches (the 1.0 tree and the patched copy of
1.1) at core periods of 0.952, 0.909 and 0.870 ns, with the link at 1.111 ns: the twelve runs in Verilator
(``tb/run_bench.sh``), the same twelve in the four-state simulator (``tb/sim_runs.sh``) and the X check
(``tb/x_check.sh``). All 18 scripts passed. The bench's later change (977db0c: the acknowledgment queue
may be seen full at any read position) left every count below as it was; ``make ci`` ran the same target
on a clean clone of c53bdd6, and all 18 passed again. Excerpt of ``build/bench_periods/summary.txt``:

.. code-block:: text

   0.952  1.0  run_bench exit 0  12 passed, 0 failed at a core period of 0.952 ns
   0.952  1.0  sim_runs  exit 0  12 passed, 0 failed at a core period of 0.952 ns
   0.952  1.0  x_check   exit 0  PASS  x_check: control outputs known at 1884 core and 1614 link edges ...
   0.909  1.1  run_bench exit 0  12 passed, 0 failed at a core period of 0.909 ns
   0.909  1.1  sim_runs  exit 0  12 passed, 0 failed at a core period of 0.909 ns
   0.909  1.1  x_check   exit 0  PASS  x_check: control outputs known at 1892 core and 1548 link edges ...
   0.870  1.1  x_check   exit 0  PASS  x_check: control outputs known at 1886 core and 1476 link edges ...
   periods: 0 of 18 scripts failed

Gates
-----

Each counted gate printed the same count on 1.0 and 1.1, and in both simulators, at each period. The
counts are from the Verilator logs of each run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Gate (run)
     - 0.952 ns
     - 0.909 ns
     - 0.870 ns
   * - forwarding cases (``visibility``)
     - 240 of 240, 375 pairs at c0
     - 240 of 240, 409 pairs at c0
     - 240 of 240, 352 pairs at c0
   * - ``rst_core_n`` in the cycles of a crossing (``core_reset``)
     - 27 of 27, 9 resets
     - 27 of 27, 9 resets
     - 27 of 27, 8 resets
   * - both resets in the cycles of a crossing (``core_reset``)
     - 27 of 27, 9 resets
     - 27 of 27, 9 resets
     - 27 of 27, 8 resets
   * - ``rst_link_n`` in the cycles of a crossing (``link_reset``)
     - 27 of 27, 16 resets
     - 27 of 27, 16 resets
     - 27 of 27, 17 resets
   * - notification stream words taken, link reset with the queue full (``link_reset``)
     - 324 of 324, 1
     - 324 of 324, 1
     - 324 of 324, 1
   * - acknowledgment stream words taken (``link_reset``)
     - 320 of 320
     - 320 of 320
     - 320 of 320
   * - read positions seen full, notification and acknowledgment queues (``link_reset``)
     - 16 of 16; 1
     - 16 of 16; 1
     - 16 of 16; 1
   * - reserved descriptors on lane 1 and on lane 0 beside a route (``latency``)
     - 4 of 4; 4 of 4
     - 4 of 4; 4 of 4
     - 4 of 4; 4 of 4
   * - windows freed ahead of the request per bank, of 10 (``window``)
     - 2 in every bank
     - 2 or 3
     - 2 or 3
   * - link reset with the notification queue full (``random``)
     - 1
     - 1
     - 1

The workload figure is 1.85 decisions per cycle at 0.952 and 0.909 ns and 1.86 at 0.870 ns. Its cycle
count is 5,981, 5,945 and 5,992 on 1.0 and 8,270, 8,332 and 8,375 on 1.1; at the design's period both equal
those in ``runs/signoff.csv``, so the record was not renewed. The one line that differs between the
simulators is informational: ``latency`` prints 4 of 16 pairs presented after eight cycles in Verilator
and 5 of 16 in the four-state simulator, whose random start differs.
