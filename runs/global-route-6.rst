global-route-6
==============

First ``make`` run through global routing with the tree of ``clock-tree-3``,
the spare cells, the grid of ``grid-1`` and a design repair after each setup
repair (commits 5efed17 to c823a38, 8 threads). The tree stage ended at
setup +4.1 ps and hold +7.8 ps (FF) with 104 delay cells, 63,942 cells and
58.8% of the L. Detailed routing was started on this database and stopped
after 25 minutes, once the clock fault below was found.

Hold repair at global routing took 1,022 delay cells. The second setup round
met on its estimate, and the third routing of every net then gave:

::

   slow  setup max  wns     -40.9 ps  tns     -4614.8 ps
   fast  hold  min  wns    -102.8 ps  tns     -4244.5 ps
   slow  hold  min  wns     -43.5 ps  tns      -638.1 ps

   clock corner sinks        count      min     mean      max   spread
   clk   slow   macros          17    420.3    486.1    583.8    163.5
   clk   slow   registers    13243    380.9    421.9    556.8    175.9

The worst hold path ends at a line-buffer read address, whose read clock
arrived at 416 ps at FF against 238 ps for the launching register. Its tap
buffer (``clkbuf_macro_12``) stood at the macro pin and was fed from
``clknet_4_6_0_clk_regs``, a level-4 net of the register tree that also drove
seven leaf buffers. Six line-buffer read taps hung on that net, up to 79 um
from its driver:

::

   Net clknet_4_6_0_clk_regs   placement estimate   wire 35.7 fF
   Net clknet_4_6_0_clk_regs   global routing       wire 54.0 fF
     clkbuf_4_6_0_clk_regs/Y    15.3 slew   22.9 delay   235.9
     clkbuf_macro_12/A         386.6 slew  128.7 delay   364.6
     u_line_buffer.g_data[4].u_ram.u_macro/rclk         411.7

The registers on the same net's leaves (leaf buffers 49 to 54) took the same
wire and made the latest register arrivals, among them the AXI4 valid
registers at 594 ps. The first and second routing of the stage read 474 and
484 ps, so the estimate of that net moved with each route.

Fix (ee8a270): each tap buffer stands by its feed's
driver, so the wire to the macro hangs on the tap's own net, and the planner
adds 0.5 ps per um of that wire to a candidate's arrival.

The worst setup path of the experiment ``global-route-5`` (-78.7 ps) crossed
a 79 fF net with a 538 ps slew, where ``repair_timing`` had cloned gates onto
a buffer's net without buffering it again. ``repair_design`` now runs after
each setup repair at the tree and at global routing. In this run the worst
setup path after the third route is again set by the late clock above, so the
effect of that change is not separated here.

The stage ended without error, picture included. The ``save_image`` error
listed for ``global-route-5`` (line 68 of a 67-line script) came from a copy
of the script edited for that experiment and does not occur with the
committed one.
