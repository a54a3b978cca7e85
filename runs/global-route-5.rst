global-route-5
==============

Global routing was run on the tree of ``clock-tree-3`` (8 threads) with the
hold repair of 9ab1e14. The stage scripts were run by hand on the experiment's
own databases, so this run is not from ``make``.

Hold at global routing now uses the tree stage's 10 ps margin. A delay cell
takes at most four nearby loads, the new nets are estimated from placement
during a round, and each round's nets are routed together by an incremental
global route.

::

   hold round 0: 523 nets
   hold round 1: 420 nets
   hold round 2: 150 nets
   hold round 3: 21 nets
   hold: 1133 delay cells, 17 failing loads left for lack of setup slack, 0 ports or nets refused
   global route: setup -44.1 ps after the second route
   global route: 0 overflow in global_route_repair

.. list-table::
   :header-rows: 1

   * - figure
     - global-route-4
     - global-route-5
   * - hold repair time
     - about 45 min
     - about 4 min
   * - delay cells at global routing
     - 7,552
     - 1,133
   * - cells after the stage
     - 78,298
     - 64,997
   * - utilization of the L
     - 63.5%
     - 59.1%
   * - setup WNS / TNS at SS
     - -33.8 ps / -3.57 ns
     - -78.7 ps / -2.18 ns
   * - hold WNS / TNS at FF
     - -28.5 ps / -2.60 ns
     - -34.0 ps / -1.16 ns
   * - hold WNS at SS
     - +17.7 ps
     - -22.6 ps
   * - ``clk`` register arrival at SS, spread / latest
     - not recorded here
     - 115.2 ps / 494.7 ps

The picture is ``global-route-5.png``.

Setup after the second setup round is worse than before, and hold at SS now
misses. Neither was traced to its paths in this run. The latest register
arrival at SS on the routed estimate, 494.7 ps, is within 6 ps of the 500 ps
insertion limit.

The stage then stopped at its last line. ``save_image`` failed with ``invalid
command name "lse}"`` after the database and the picture had been written, so
``make groute`` would fail on this stage as it stands. The cause was not found.
Detailed routing was not run.
