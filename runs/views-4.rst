views-4
=======

``make views VIEWS_VERSION=frozen FLOW_THREADS=2`` on the final database of
``route-9``, beside the frozen sign-off run and the ECO's build, and ``make
views VIEWS_VERSION=eco`` (8 threads) on that of ``route-eco-6``, with the
scripts of ``views-3``. The read-back reports, in full:

Frozen version
--------------

.. code-block:: text

    lpcb.gds: top cell lpcb, 158 cells, database unit 0.00025 um
      bounding box 0.000 0.000 181.440 181.440 um
      43 layers drawn: 1/0 1/251 2/0 3/251 7/0 10/0 11/0 12/0 13/0 16/0 17/0 18/0 19/0 19/251 20/0 20/251 21/0 25/0 30/0 31/0 35/0 40/0 40/2 40/251 45/0 50/0 50/2 50/251 55/0 60/0 65/0 70/0 75/0 80/0 85/0 88/0 90/0 90/2 90/251 97/0 98/0 100/0 235/0
      empty cells: fakeregfile_128x64 fakeregfile_64x64
      notch 90.72 90.72 181.44 181.44: 0 metal and cut shapes of 28 layers
    lpcb.lef: macro lpcb, class BLOCK, size 181.44 x 181.44 um
      pins: 1789, database 1789, same order 1
      pin shapes that differ from the database: 0
      supply VDD POWER on M9, 36 shapes
      supply VSS GROUND on M9, 35 shapes
      obstructions: 26 rectangles on 13 layers (LVTN LVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9)
      notch 90.72 90.72 181.44 181.44: 0 obstructions enter it, 0 lie outside the bounding box
    lpcb_slow.lib: library lpcb_slow, cell lpcb, 1787 signal pins (31 buses), supplies VDD VSS
      arcs: 836 hold, 838 setup, 865 Reg Clk to Q, 2 min clock tree path, 2 max clock tree path
    lpcb_fast.lib: library lpcb_fast, cell lpcb, 1787 signal pins (31 buses), supplies VDD VSS
      arcs: 836 hold, 838 setup, 865 Reg Clk to Q, 2 min clock tree path, 2 max clock tree path
    wrapper: lpcb_wrapper links u_lpcb as lpcb, 1789 pins, 73 ports wired
      slow: clk to tl_cmd_credit 565.0 ps, tl_cmd_valid at 0 ps has 1329.6 ps setup and -198.7 ps hold slack
      fast: clk to tl_cmd_credit 324.4 ps, tl_cmd_valid at 0 ps has 1290.3 ps setup and -136.1 ps hold slack
    lpcb_power.v: module lpcb, 352833 instances (database 352833), 1789 ports
      VDD: 352833 of 352833 supply pins joined, port 1
      VSS: 352833 of 352833 supply pins joined, port 1
    lpcb.v: module lpcb, 65156 instances (database 65156 without fill and taps), 1787 ports, 66444 nets
    lpcb_slow.spef, lpcb_fast.spef: 0 warnings, Found 706 unannotated drivers. Found 0 partially unannotated drivers.
    func.sdc: 2 clocks, 0 warnings
      slow: worst setup 0.4 ps, worst hold 30.2 ps
      fast: worst setup 245.3 ps, worst hold 5.9 ps
    lpcb.v: module lpcb, 65156 instances (database 65156 without fill and taps), 1787 ports, 66444 nets
    lpcb_slow.spef, lpcb_fast.spef: 0 warnings, Found 706 unannotated drivers. Found 0 partially unannotated drivers.
    shift.sdc: 2 clocks, 0 warnings
      slow: worst setup 423.3 ps, worst hold 32.5 ps
      fast: worst setup 728.2 ps, worst hold 10.3 ps

ECO version
-----------

.. code-block:: text

    lpcb.gds: top cell lpcb, 160 cells, database unit 0.00025 um
      bounding box 0.000 0.000 181.440 181.440 um
      43 layers drawn: 1/0 1/251 2/0 3/251 7/0 10/0 11/0 12/0 13/0 16/0 17/0 18/0 19/0 19/251 20/0 20/251 21/0 25/0 30/0 31/0 35/0 40/0 40/2 40/251 45/0 50/0 50/2 50/251 55/0 60/0 65/0 70/0 75/0 80/0 85/0 88/0 90/0 90/2 90/251 97/0 98/0 100/0 235/0
      empty cells: fakeregfile_128x64 fakeregfile_64x64
      notch 90.72 90.72 181.44 181.44: 0 metal and cut shapes of 28 layers
    lpcb.lef: macro lpcb, class BLOCK, size 181.44 x 181.44 um
      pins: 1789, database 1789, same order 1
      pin shapes that differ from the database: 0
      supply VDD POWER on M9, 36 shapes
      supply VSS GROUND on M9, 35 shapes
      obstructions: 26 rectangles on 13 layers (LVTN LVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9)
      notch 90.72 90.72 181.44 181.44: 0 obstructions enter it, 0 lie outside the bounding box
    lpcb_slow.lib: library lpcb_slow, cell lpcb, 1787 signal pins (31 buses), supplies VDD VSS
      arcs: 836 hold, 838 setup, 865 Reg Clk to Q, 2 min clock tree path, 2 max clock tree path
    lpcb_fast.lib: library lpcb_fast, cell lpcb, 1787 signal pins (31 buses), supplies VDD VSS
      arcs: 836 hold, 838 setup, 865 Reg Clk to Q, 2 min clock tree path, 2 max clock tree path
    wrapper: lpcb_wrapper links u_lpcb as lpcb, 1789 pins, 73 ports wired
      slow: clk to tl_cmd_credit 567.0 ps, tl_cmd_valid at 0 ps has 1331.6 ps setup and -200.6 ps hold slack
      fast: clk to tl_cmd_credit 325.6 ps, tl_cmd_valid at 0 ps has 1291.5 ps setup and -137.3 ps hold slack
    lpcb_power.v: module lpcb, 352741 instances (database 352741), 1789 ports
      VDD: 352741 of 352741 supply pins joined, port 1
      VSS: 352741 of 352741 supply pins joined, port 1
    lpcb.v: module lpcb, 65201 instances (database 65201 without fill and taps), 1787 ports, 66538 nets
    lpcb_slow.spef, lpcb_fast.spef: 0 warnings, Found 666 unannotated drivers. Found 0 partially unannotated drivers.
    func.sdc: 2 clocks, 0 warnings
      slow: worst setup 2.0 ps, worst hold 30.6 ps
      fast: worst setup 246.0 ps, worst hold 5.9 ps
    lpcb.v: module lpcb, 65201 instances (database 65201 without fill and taps), 1787 ports, 66538 nets
    lpcb_slow.spef, lpcb_fast.spef: 0 warnings, Found 666 unannotated drivers. Found 0 partially unannotated drivers.
    shift.sdc: 2 clocks, 0 warnings
      slow: worst setup 426.1 ps, worst hold 32.8 ps
      fast: worst setup 727.5 ps, worst hold 10.3 ps
