views-2
=======

``make views VIEWS_VERSION=frozen FLOW_THREADS=4`` on the final database of
``route-7`` and ``make views VIEWS_VERSION=eco FLOW_THREADS=4`` on that of
``route-eco-4``. Each wrote the GDS, the netlists with and without supplies,
SDC for the modes func and shift, the LEF abstract, Liberty models at the
slow and fast corners (each in an OpenROAD session of its own, with only that
corner loaded) and SPEF, and read each back: KLayout for the GDS, OpenROAD
for the LEF, the Liberty models (through a wrapper that instantiates the
block), the netlists, SPEF and SDC. Both ended "written and read back", in
5 min 52 s and 5 min 35 s. The read-back reports, in full:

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
    lpcb_power.v: module lpcb, 352919 instances (database 352919), 1789 ports
      VDD: 352919 of 352919 supply pins joined, port 1
      VSS: 352919 of 352919 supply pins joined, port 1
    lpcb.v: module lpcb, 65498 instances (database 65498 without fill and taps), 1787 ports, 66786 nets
    lpcb_slow.spef, lpcb_fast.spef: 0 warnings, Found 706 unannotated drivers. Found 0 partially unannotated drivers.
    func.sdc: 2 clocks, 0 warnings
      slow: worst setup 2.9 ps, worst hold 22.4 ps
      fast: worst setup 245.8 ps, worst hold 9.8 ps
    lpcb.v: module lpcb, 65498 instances (database 65498 without fill and taps), 1787 ports, 66786 nets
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
      slow: clk to tl_cmd_credit 570.4 ps, tl_cmd_valid at 0 ps has 1329.4 ps setup and -198.5 ps hold slack
      fast: clk to tl_cmd_credit 328.8 ps, tl_cmd_valid at 0 ps has 1290.3 ps setup and -136.2 ps hold slack
    lpcb_power.v: module lpcb, 352831 instances (database 352831), 1789 ports
      VDD: 352831 of 352831 supply pins joined, port 1
      VSS: 352831 of 352831 supply pins joined, port 1
    lpcb.v: module lpcb, 65538 instances (database 65538 without fill and taps), 1787 ports, 66875 nets
    lpcb_slow.spef, lpcb_fast.spef: 0 warnings, Found 666 unannotated drivers. Found 0 partially unannotated drivers.
    func.sdc: 2 clocks, 0 warnings
      slow: worst setup 4.3 ps, worst hold 22.5 ps
      fast: worst setup 245.1 ps, worst hold 10.0 ps
    lpcb.v: module lpcb, 65538 instances (database 65538 without fill and taps), 1787 ports, 66875 nets
    lpcb_slow.spef, lpcb_fast.spef: 0 warnings, Found 666 unannotated drivers. Found 0 partially unannotated drivers.
    shift.sdc: 2 clocks, 0 warnings
      slow: worst setup 425.1 ps, worst hold 33.4 ps
      fast: worst setup 731.0 ps, worst hold 10.3 ps

The SPEF of each corner is one extraction (the kit has one set of RC rules
for the slow and the fast corner), so ``lpcb_slow.spef``, ``lpcb_fast.spef``
and ``lpcb_typical.spef`` are the same file. The wrapper's hold slack at
``tl_cmd_valid`` is read with an input delay of 0 ps against the clock at the
wrapper's port (``views/read_back.tcl``); it shows that the models carry the
arcs, and is not the block's port budget, which the hand-off SDC states.
