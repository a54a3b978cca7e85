Revised RTL through placement
=============================

The revised RTL (read-after-write by outstanding-write hashes, coarse line age)
was built from a clean build folder with ``make flow-ci`` and then
``make place``. Constraints, corner and derates are those of ``placement-2``.

Synthesis and outline
---------------------

.. code-block:: text

       56375 8.12E+03 cells
       14102 4.11E+03   DFFHQNx1_ASAP7_75t_L
         316   82.931   ICGx1_ASAP7_75t_L
    outline: cells 9149 um2, macros 4167 um2, L of 25607 um2 at 52%, box side 185.76 um
    outline: box 185.76 um, notch 92.88 um, L 25880 um2, utilization of the L 51.5%

The revision removed 9,713 cells, so the derived box shrank from 192.24 um to
185.76 um with a 92.88 um notch.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - after repair and legalization
   * - setup WNS, all paths
     - -1560.2 ps
     - -4.9 ps
   * - setup WNS, register to register
     -
     - +2.8 ps
   * - setup TNS
     - -5037.6 ns
     - -60.2 ps
   * - worst hold slack, ideal clocks
     - -12.5 ps
     - -12.3 ps
   * - placed cells (no taps)
     - 60,114
     - 60,110
   * - SLVT cells
     - 0
     - 670 (1.1%)
   * - utilization of the L (box)
     - 53.7% (40.3%)
     - 53.7% (40.3%)

After global placement the worst paths ran from ``scan_en`` to the scan enable
pins. ``repair_design`` fixed the slew of that net of about 14,400 loads with
a chain of 40 buffers in series instead of a tree.

.. code-block:: text

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_ingress.dat_slot[730]$_DFF_P_
        16   20.4   24.9   37.5  434.9 v load_slew1836/Y (BUFx12f_ASAP7_75t_L)
        12   16.5   20.6   29.9  464.8 v load_slew1635/Y (BUFx12f_ASAP7_75t_L)
        16   19.7   22.5   32.7  497.4 v load_slew1630/Y (BUFx12f_ASAP7_75t_L)

``repair_timing`` in the placement stage rebuilt it and removed 187 buffers:

.. code-block:: text

       0* | ... | -1560.186 |   -10002.4 | -5037632.0 |   9446 | u_ingress.dat_slot\[730\]$_DFF_P_/SE
    final | ... |    -7.128 |    -5809.7 |     -294.9 |    111 | u_axi_master.u_w.skid_data\[54\]$_DFF_P_/SE

The remaining worst paths still end at scan enable pins (-4.9 ps). They exist
only in the flow's constraints, which time ``scan_en`` at the ``clk`` period so
that shift paths get hold repair. Sign-off holds ``scan_en`` at 0 in
``func`` and gives it 10 ns in ``shift``. The worst register path, 38 levels,
runs from the command FIFO's read pointer through the head multiplexer and the
accept decision into the free-tag search of the tag table:

.. code-block:: text

    Startpoint: u_ingress.cmd_rd_ptr[0]$_SDFFE_PN0P_
    Endpoint: tag_next[2]$_SDFFE_PN0P_
         8    9.0   31.3   69.5  355.9 v place8659/Y (BUFx3_ASAP7_75t_SL)
         1    0.9   14.5   49.7  529.2 ^ _66692_/Y (XOR2x2_ASAP7_75t_L)
                                   2.8   slack (MET)

Port paths have margin: the ready inputs reach their output registers with
331 ps to spare, and the outputs meet their 645 ps budget with 121 ps.

Run times on 8 threads: synthesis 51 seconds, floorplan 45 seconds, global
placement with stitching, repair and legalization 6 minutes 10 seconds, the
floorplan check 6 seconds, in all 7 minutes 52 seconds from a clean build
folder. Timing repair and legalization took 5 minutes 19 seconds.

Not run
-------

Global routing and DRC, the clock tree, hold repair and the fast corner. The
chain of buffers on ``scan_en`` after global placement is not yet prevented in
that stage, only repaired in the next.
