Global routing with hold repair in rounds
=========================================

This run carries the design of commit e4022ff to the GDS. Placement
(``placement-6``) and the clock tree (``clock-tree-3``) were built with
``make groute`` on 8 threads in a separate build folder and copied into the
main one, whose stage keys matched. The global routing stage was then run
with ``make groute FLOW_THREADS=12`` (about 25 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - ``placement-6``
     - ``clock-tree-3``
   * - setup WNS, slow
     - +27.8 ps (ideal clocks)
     - -0.3 ps
   * - hold WNS, fast
     - -12.7 ps before repair
     - +7.8 ps
   * - placed cells (no taps)
     - 56,566
     - 68,778 (3,686 hold cells)
   * - ``clk`` register arrivals, slow
     -
     - 327.3 to 414.2 ps (86.8 ps)

Routing and repair
------------------

Both routes converged without overflow. After the repair and the second
route:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              237499        122523           51.59%             0 /  0 /  0
    M3              482222        284858           59.07%             0 /  0 /  0
    M4              552575        231776           41.94%             0 /  0 /  0
    M5              612453        231941           37.87%             0 /  0 /  0
    M6              456517        183134           40.12%             0 /  0 /  0
    M7              464478         65717           14.15%             0 /  0 /  0
    hold round 0: 1200 nets
    hold round 1: 426 nets
    hold round 2: 39 nets
    hold round 3: 16 nets
    hold: 1681 delay cells on the routed estimate, 64 failing loads left for lack of setup slack

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - after repair, same routes
     - second route
   * - setup WNS, slow
     - -216.2 ps
     - +0.1 ps
     - -97.9 ps
   * - setup TNS, slow
     - -128.0 ns
     - 0
     - -23.4 ns
   * - hold WNS (TNS), fast
     - -42.7 ps (-8.9 ns)
     -
     - -23.6 ps (-2.4 ns)
   * - placed cells (no taps)
     - 68,778
     -
     - 70,498
   * - utilization of the L
     -
     -
     - 61.4%

Setup repair read +0.1 ps because it estimates the nets it changes from
their placement, and the second route gave back most of the loss. The
merge decision's line state registers are the worst endpoints. One of them,
taken from a fresh global route of the stage's database in a separate
session (-132 ps there):

.. code-block:: text

    Startpoint: u_ingress.cmd_rd_ptr[1]$_SDFFE_PN0P_
    Endpoint: u_merge.line_low[28]$_SDFF_PN0_
     4    5.9   17.0   54.8  459.7 ^ clkbuf_leaf_105_clk_regs/Y (BUFx12_ASAP7_75t_L)
     1   38.2  194.3   89.9  891.3 v _61675_/Y (XOR2x2_ASAP7_75t_L)
     1    1.3   95.4  189.9 1081.2 ^ _61676_/Y (NAND3x1_ASAP7_75t_L)
                            1644.2   data arrival time
    12    6.7   16.1   31.2 1538.4 ^ clkbuf_leaf_206_clk_regs/Y (BUFx12_ASAP7_75t_L)
                            -132.1   slack (VIOLATED)

The launch register is clocked 98 ps after the capture register, both
ungated, and one compare bit loses 280 ps on a 38 fF wire between its XOR and
the first gate of its reduction. The spread of the register tree under the
routed estimate and the placement of the compare logic away from its line
registers are the two things to fix next. Detailed routing was started from
this database anyway, to carry the first pass to the GDS and the sign-off
run.
