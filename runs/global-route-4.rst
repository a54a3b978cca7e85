Second pass to global routing
=============================

The second full pass started from synthesis with the flow of commit 6627e64 and the
changes of ``route-3`` and ``signoff-0``: a tie cell for each load, signal
wires estimated at 1.2 times the kit's capacitance, 2 um M8 and M9 straps,
10 ps more hold margin on the routed estimate and a second setup round after
the second global route (``make signoff FLOW_THREADS=12``; placement and the
clock tree on 8 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - this pass
   * - setup WNS at placement (ideal clocks)
     - +27.8 ps
     - +19.3 ps
   * - setup WNS after the clock tree
     - -0.3 ps
     - +2.0 ps
   * - setup WNS, first global route
     - -216.2 ps
     - -62.5 ps
   * - setup WNS (TNS) at the end of the stage
     - -97.9 ps (-23.4 ns)
     - -33.8 ps (-3.6 ns)
   * - fast hold WNS (TNS) at the end of the stage
     - -23.6 ps (-2.4 ns)
     - -28.5 ps (-2.6 ns)
   * - delay cells at global routing
     - 1,681
     - 7,552
   * - placed cells (no taps)
     - 70,498
     - 78,298
   * - utilization of the L
     - 61.4%
     - 63.5%
   * - ``clk`` register arrivals at slow (global-route estimate)
     - 86.8 ps spread after the tree
     - 356.4 to 446.6 ps (90.2) after the tree, 383.6 to 503.1 ps (119.5) here

.. code-block:: text

    global route: setup -49.7 ps after the second route
    [INFO RSZ-0094] Found 258 endpoints with setup violations.
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              237639        125257           52.71%             0 /  0 /  0
    M3              482222        285236           59.15%             0 /  0 /  0
    M7              464478         59257           12.76%             0 /  0 /  0
    hold round 0: 7054 nets
    hold: 7552 delay cells, 32 failing loads left for lack of setup slack, 0 ports or nets refused

The calibrated estimate left the first route 150 ps closer to the placement
figure, and the second setup round took the stage from -49.7 to -33.8 ps. The
wider hold margin asked for 7,054 delay cells in its first round, against
1,200 on the first pass, and fast hold still ended at -28.5 ps after the last
route, so the margin bought cells rather than slack. Each delay cell was
routed on its own by the incremental parasitics update (a backtrace showed
``insert_buffer`` waiting in ``GlobalRouter::updateDirtyRoutes``), which took
the stage to 50 minutes; estimating the new nets from placement during a
round and routing them once at its end would avoid that. Both routes ended
without overflow.
