views-3
=======

``make views VIEWS_VERSION=frozen FLOW_THREADS=4`` on the final database of
``route-8`` and ``make views VIEWS_VERSION=eco FLOW_THREADS=4`` on that of
``route-eco-5``, with the scripts of ``views-2``. Both ended "written and
read back", in 7 min 32 s and 7 min 24 s, beside other runs. The read-back
reports, in full:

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
      slow: clk to tl_cmd_credit 565.1 ps, tl_cmd_valid at 0 ps has 1326.8 ps setup and -196.0 ps hold slack
      fast: clk to tl_cmd_credit 325.6 ps, tl_cmd_valid at 0 ps has 1288.5 ps setup and -134.4 ps hold slack
    lpcb_power.v: module lpcb, 352918 instances (database 352918), 1789 ports
      VDD: 352918 of 352918 supply pins joined, port 1
      VSS: 352918 of 352918 supply pins joined, port 1
    lpcb.v: module lpcb, 65499 instances (database 65499 without fill and taps), 1787 ports, 66787 nets
    lpcb_slow.spef, lpcb_fast.spef: 0 warnings, Found 706 unannotated drivers. Found 0 partially unannotated drivers.
    func.sdc: 2 clocks, 0 warnings
      slow: worst setup 2.9 ps, worst hold 22.8 ps
      fast: worst setup 246.4 ps, worst hold 9.8 ps
    lpcb.v: module lpcb, 65499 instances (database 65499 without fill and taps), 1787 ports, 66787 nets
    lpcb_slow.spef, lpcb_fast.spef: 0 warnings, Found 706 unannotated drivers. Found 0 partially unannotated drivers.
    shift.sdc: 2 clocks, 0 warnings
      slow: worst setup 434.0 ps, worst hold 33.4 ps
      fast: worst setup 740.4 ps, worst hold 10.3 ps

ECO version
-----------

.. code-block:: text

    lpcb.gds: top cell lpcb, 159 cells, database unit 0.00025 um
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
      slow: clk to tl_cmd_credit 567.2 ps, tl_cmd_valid at 0 ps has 1328.8 ps setup and -198.0 ps hold slack
      fast: clk to tl_cmd_credit 327.0 ps, tl_cmd_valid at 0 ps has 1289.9 ps setup and -135.8 ps hold slack
    lpcb_power.v: module lpcb, 352825 instances (database 352825), 1789 ports
      VDD: 352825 of 352825 supply pins joined, port 1
      VSS: 352825 of 352825 supply pins joined, port 1
    lpcb.v: module lpcb, 65545 instances (database 65545 without fill and taps), 1787 ports, 66882 nets
    lpcb_slow.spef, lpcb_fast.spef: 0 warnings, Found 666 unannotated drivers. Found 0 partially unannotated drivers.
    func.sdc: 2 clocks, 0 warnings
      slow: worst setup 3.2 ps, worst hold 22.8 ps
      fast: worst setup 246.2 ps, worst hold 10.0 ps
    lpcb.v: module lpcb, 65545 instances (database 65545 without fill and taps), 1787 ports, 66882 nets
    lpcb_slow.spef, lpcb_fast.spef: 0 warnings, Found 666 unannotated drivers. Found 0 partially unannotated drivers.
    shift.sdc: 2 clocks, 0 warnings
      slow: worst setup 424.5 ps, worst hold 33.4 ps
      fast: worst setup 728.6 ps, worst hold 10.3 ps

As in ``views-2``, the three SPEF files of a version are one extraction, and
the wrapper's hold slack at ``tl_cmd_valid`` is read with a 0 ps input delay
at the wrapper's port; it shows that the models carry the arcs and is not
the block's port budget.
