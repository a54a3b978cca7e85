global-route-7
==============

``make groute`` at commit ee8a270 (10 threads), from the placement of
``global-route-6``. The tree stage planned each macro clock tap by its feed's
arrival plus 0.5 ps per um of the tap's own wire, and placed the tap by its
feed. It ended at setup +5.0 ps and hold +8.2 ps (FF) with 63,942 cells.

.. list-table::
   :header-rows: 1

   * - figure, routed estimate after the stage
     - global-route-6
     - global-route-7
   * - setup WNS / TNS at SS
     - -40.9 ps / -4.61 ns
     - -20.5 ps / -0.24 ns
   * - hold WNS / TNS at FF
     - -102.8 ps / -4.24 ns
     - -8.4 ps / -0.03 ns
   * - hold WNS at SS
     - -43.5 ps
     - +17.4 ps
   * - delay cells at global routing
     - 1,022
     - 1,144
   * - cells, utilization of the L
     - 65,073, 59.2%
     - 65,129, 59.2%
   * - ``clk`` macros at FF, mean / latest
     - 305.8 / 389.8 ps
     - 248.9 / 280.7 ps
   * - ``clk`` registers at SS, mean / latest / spread
     - 421.9 / 556.8 / 175.9 ps
     - 419.8 / 519.7 / 141.3 ps

Global routing ended with no overflow. The macro read clocks now arrive with
their registers, and the hold misses at the macro inputs are gone.

The latest registers are still late. They are the AXI4 valid and response
registers on leaf buffers 0 to 12 at the west edge and leaf buffers 51 to 54,
at 553 ps on the estimate, 133 ps after the mean. Their leaf nets are short
(3 to 7 fF of wire). The delay is made upstream, on level-4 nets of the
register tree that the tree builder spread across the die, such as
``clknet_4_6_0_clk_regs`` (a driver at x = 67 um, leaves at x = 2 um and
x = 89 um). The three routings of the stage read 460, 499 and 520 ps for the
latest register, so those long nets move with every route. This is the
tree builder's own clustering at its upper levels, not a tap or a repair.

These registers are port registers, so the port skew and the 120 ps spread
budget are at risk on the routed database. Detailed routing was started on
this database (``route-5``) while a tree with buffers every 40 um on long
tree wires was tried on the side.
