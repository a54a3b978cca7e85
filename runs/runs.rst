Runs
====

Timing is setup at the slow corner with ideal clocks until the clock tree is
built. Hold is then the worst hold slack before hold repair. From the clock
tree on, clocks are propagated and hold is the worst of both corners after
repair.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
   * - ``synthesis-1``
     - synthesis
     -
     -
     -
     -
     -
     - 9,020 um2
   * - ``placement-1``
     - detailed placement
     - -15.4 ps
     - -2.0 ns
     - -12.3 ps
     - not run
     - not run
     - 10,584 um2
   * - ``placement-2``
     - detailed placement
     - -1.3 ps
     - -1.3 ps
     - -12.4 ps
     - not run
     - not run
     - 10,549 um2
   * - ``placement-3``
     - detailed placement
     - -4.9 ps
     - -60.2 ps
     - -12.3 ps
     - not run
     - not run
     - 9,726 um2
   * - ``placement-4``
     - detailed placement
     - -11.4 ps
     - -18.5 ps
     - -10.4 ps
     - not run
     - not run
     - 8,956 um2
   * - ``clock-tree-1``
     - clock tree, hold repair
     - -1.6 ps
     - -1.6 ps
     - -42.8 ps
     - not run
     - not run
     - 10,785 um2
   * - ``global-route-1``
     - global routing
     - -116.4 ps
     - -81.1 ns
     - -29.4 ps
     - 0
     - not run
     - 10,869 um2
   * - ``route-1``
     - detailed routing, first iteration
     -
     -
     -
     - 0
     - 8,296 at 70% of the first iteration
     - 10,869 um2
