Clock tree at RTL freeze
========================

The clock tree stage ran on the database of ``placement-5`` in the same
``make groute`` run (8 threads, 10 minutes). The tree was built with
``clock_tree_synthesis -balance_levels`` for the first time, and the macro
clock pins were joined to the register tree after it as before. Setup was
repaired after the constraints were read again with the tree, then hold with
the kit's delay cells at both corners.

.. code-block:: text

    slow  setup max  wns      -0.9 ps  tns        -1.9 ps
    fast  hold  min  wns       6.6 ps  tns         0.0 ps
    slow  hold  min  wns      17.2 ps  tns         0.0 ps

Hold is met at both corners for the first time: the flow's new scan enable
budget left the enable trees without the slew chains that held the nine
scan enable pins of ``clock-tree-1``.

Clock arrivals
--------------

The arrivals at every register and macro clock pin, with placement
parasitics, from ``make check-layout`` on this database (macro write and read
clock pins both counted):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - sinks
     - min
     - mean
     - max
     - spread
   * - ``clk``, slow
     - 13,246
     - 339.3 ps
     - 372.8 ps
     - 438.9 ps
     - 99.7 ps
   * - ``clk``, fast
     - 13,246
     - 199.6 ps
     - 221.8 ps
     - 268.0 ps
     - 68.4 ps
   * - ``hclk``, slow
     - 94
     - 149.0 ps
     - 156.6 ps
     - 160.4 ps
     - 11.4 ps
   * - ``hclk``, fast
     - 94
     - 88.4 ps
     - 91.8 ps
     - 93.8 ps
     - 5.4 ps

The registers alone spread 67 ps at slow. The macros set the rest: their
mean is 42 ps after the registers' mean, and the latest sink is the write
clock of line-buffer macro ``g_data[0]``, whose buffer stands 72 um from the
leaf it is fed beside. The 297 clock gates are clocked from 78 to 303 ps
(mean 284 ps) on a tree of their own (``Clock net "clk" for macros has 297
sinks``), about 90 ps ahead of the registers. ``report_clock_skew`` gives
267.5 ps of setup skew on ``clk``, which measures this gap between a register
and a clock gate, not the register spread.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``clock-tree-1``
     - this run
   * - setup WNS, slow
     - -1.6 ps
     - -0.9 ps
   * - hold WNS, fast
     - -25.9 ps
     - +6.6 ps
   * - placed cells (no taps)
     - 67,608
     - 68,979
   * - buffers and delay cells
     -
     - 18,704
   * - SLVT share
     -
     - 1.5%
   * - utilization of the L
     - 60.6%
     - 61.0%

Three scan flops (``u_ingress.cmd_rd_ptr``) were swapped to SLVT by setup
repair, against the specification's rule of LVT for flops. The flow does
not yet bar SLVT flops.
