Clock tree and hold repair at 48 lines
======================================

The clock tree stage was run on the detailed placement of the RTL default
(``MERGE_LINES`` = 48), copied from a ``make place`` build on 8 threads:

.. code-block:: text

    make cts FLOW_DIR=build/flow-be PLACE_DB=build/flow-be/start/lpcb.odb FLOW_THREADS=8

Both corners are loaded (slow and fast Liberty, the macros' typical view at
each), clock wires are estimated on M5, and the tree uses ``BUFx12`` with a
``BUFx24`` root. The macros' clock pins are taken off ``clk`` before the tree
is built and joined to the register tree afterwards. The constraints are then
read again with ``::clock_tree_built`` set, so that the port budgets count
from the mean register arrival, and setup and hold are repaired. Hold repair
may use only the ``HB1xp67`` to ``HB4xp67`` delay cells, with a 10 ps margin.

Macro clock pins
----------------

The first attempt joined each macro's ``rclk`` and ``wclk`` to the nearest
leaf net of the ungated register tree. The macros then came out as the latest
sinks of ``clk`` by far:

.. code-block:: text

            319.7         network latency rbuf_wr_data[9]$_DFF_P_/CLK
                    671.9 network latency u_line_buffer.g_data[0].u_ram.u_macro/rclk
    fast  hold  min  wns    -265.5 ps  tns   -205423.0 ps

Each macro clock pin loads 25 fF, against about 0.5 fF for a flop, so one
macro on a leaf net of 20 flops more than triples its load. The stage was
stopped during setup repair. In the second attempt every macro gets its own
``BUFx12`` beside its pins, fed from the net that drives the nearest leaf
buffer, so the macro sits one buffer below the same branch as its registers.
The worst hold before repair improved from -265.5 ps to -76.3 ps.

Results
-------

The figures after repair are from a fresh session on the written database,
which chooses the mean-arrival reference register again and reads 6 ps of
hold worse than the stage's own report.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - tree built
     - after repair
   * - setup WNS, slow
     - -11.4 ps
     - -134.9 ps
     - -1.6 ps
   * - setup TNS, slow
     - -18.5 ps
     - -65.5 ns
     - -1.6 ps
   * - hold WNS (TNS), fast
     - -10.4 ps, ideal clocks
     - -76.3 ps (-96.9 ns)
     - -25.9 ps (-225.4 ps)
   * - hold WNS (TNS), slow
     -
     - -80.1 ps (-79.2 ns)
     - -42.8 ps (-379.7 ps)
   * - placed cells (no taps)
     - 54,794
     -
     - 67,608
   * - utilization of the L
     - 53.1%
     -
     - 60.6%

.. list-table:: Insertion delay after repair, ps
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - count
     - min
     - mean
     - max
   * - ``clk``
     - slow
     - registers
     - 13,212
     - 343.3
     - 376.7
     - 409.7
   * - ``clk``
     - slow
     - macros
     - 17
     - 411.2
     - 423.9
     - 443.1
   * - ``clk``
     - fast
     - registers
     - 13,212
     - 200.2
     - 223.1
     - 248.6
   * - ``clk``
     - fast
     - macros
     - 17
     - 241.3
     - 252.0
     - 268.4
   * - ``hclk``
     - slow
     - registers
     - 94
     - 147.3
     - 155.4
     - 159.7
   * - ``hclk``
     - fast
     - registers
     - 94
     - 87.7
     - 91.2
     - 93.3

The spread among the ``clk`` registers is 66.5 ps at slow and 48.4 ps at fast.
``report_clock_skew`` gives 234.9 ps of setup skew on ``clk``, between a
register and a clock gate's clock pin, which the tree builder clocks early on
a tree of its own (``Clock net "clk" for macros has 297 sinks``). The macros
are 47 ps behind the mean register at slow, which is the delay of their own
buffer and, for the line buffer, a feed of up to 77 um from the nearest
ungated leaf.

The tree added 2,124 buffers (2,062 ``clkbuf``, 45 ``delaybuf``, 17 macro
buffers) and 986 dummy loads. Hold repair added 9,719 delay cells for 9,079
failing endpoints, most of them scan paths from a flop's output to the next
scan input. Tree and hold cells together are 12,829 against the 7,000 of the
specification's estimate, and the placed count of 67,608 is 41% above its
48,000.

Hold left by repair
-------------------

``repair_timing -hold`` stopped with ``RSZ-0064`` on nine scan enable pins in
the AXI4 master:

.. code-block:: text

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_axi_master.beat_odd[61]$_SDFFE_PN0P_
      337.3 ^ axil_araddr[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      389.5   data arrival time
      417.9 ^ u_axi_master.beat_odd[61]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
      -42.8   slack (VIOLATED)

Their setup slack is 648 ps, so the delay fits. The remaining misses are now
mended by ``repair_hold_leftovers``, which puts one ``HB4xp67`` ahead of each
net's failing pins (``insert_buffer`` crashes in this release unless the new
cell and net are named). Tried on this database in a separate session, it
added 5 cells and gave:

.. code-block:: text

    slow  setup max  wns      -4.8 ps  tns       -10.6 ps
    fast  hold  min  wns       3.6 ps  tns         0.0 ps
    slow  hold  min  wns      -0.1 ps  tns        -0.1 ps

That step joined the stage scripts after this run, so the database written
here does not have it.

Run time and what was not checked
---------------------------------

The stage took 22 minutes 37 seconds on 8 threads, most of it in setup and
hold repair. The timing is from placement
parasitics with the flow's constraints, in which ``scan_en`` and
``test_mode`` are free and timed on ``clk``. Sign-off's two modes, clock slew
and the electrical checks were not run on this database. The remaining setup
miss ends at a scan enable pin (``axil_wdata[15]``), which exists only in
the flow's constraints.
