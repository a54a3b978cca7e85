Placement at RTL freeze
=======================

The run rebuilt the design from a clean build folder with ``make groute``
(8 threads) at commit d4041cf, on the frozen RTL of commit 1cec849. It
decided three things: the outline, the scan enable budget in the flow's
constraints, and the setup margin of placement repair.

Outline
-------

The floorplan stage prints the area of the scan-inserted netlist before
sizing the outline:

.. code-block:: text

    outline: cells 8573 um2, macros 4167 um2, L of 24499 um2 at 52%, box side 181.44 um
    outline: box 181.44 um, notch 90.72 um, L 24690 um2, utilization of the L 51.6%

Decode ahead of the input register shed about 300 um2 of cells against the
8,875 um2 of the earlier netlist, so the box is 181.44 um rather than
183.60 um. These sides are now fixed in ``flow/settings.tcl``.

Scan enable
-----------

A first placement of the frozen RTL ended at -31.4 ps with 60,125 cells. All
of the worst paths ran from ``scan_en`` through a chain of slew buffers to
scan-enable pins:

.. code-block:: text

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_line_buffer.g_data[0].u_ram.wr_addr[4]$_DFF_P_
      353.0  353.0 v input external delay
       68   98.7   62.0   34.0  783.3 v wire1277/Y (BUFx16f_ASAP7_75t_SL)
                            1118.3   data arrival time
                              -31.4   slack (VIOLATED)

The flow's constraints leave ``scan_en`` and ``test_mode`` free so that the
shift paths get hold repair, and so also timed them at the functional period
with the shift mode's 30% input delay. They switch only at the 10 ns shift
clock, where 7 ns remain. The flow now times them from the pin edge
(``set_input_delay -max 0``). The sign-off modes are unchanged: the
functional mode holds both at 0, and the shift mode keeps its 30% budget.

Placement repair now works to a setup margin of 40 ps, because the merge
decision lost about 100 ps between placement and global routing in
``global-route-1``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - setup WNS / TNS, slow, ideal clocks (flow constraints)
     - -31.4 ps / -2.6 ns
     - +45.5 ps / 0
   * - worst hold before repair
     - -13.0 ps
     - -12.1 ps
   * - placed cells (no taps)
     - 60,125
     - 56,141
   * - buffers
     - 7,722
     - 6,874
   * - SLVT share
     - 0.3%
     - 0.9%
   * - utilization of the L (box)
     - 53.9% (40.4%)
     - 53.7% (40.3%)

The first placement used the 183.60 um outline of the earlier netlist.
