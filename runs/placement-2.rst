Placement at 850 MHz
====================

The flow was run through ``make place`` on the first netlist with the
corrected test-pin constraints, name-based synchronizer pairing and
legalization at the end of the global placement stage. Timing is at the slow
corner with ideal clocks, the flow's constraints, 5% derates on cells and nets
and 10% on the macros, and the uncertainties of the specification.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - after repair and legalization
   * - setup WNS, clk
     - -188.6 ps
     - -1.3 ps
   * - setup TNS
     - -197.3 ns
     - -1.3 ps
   * - worst hold slack, ideal clocks
     - -12.4 ps
     - -12.4 ps
   * - placed cells (no taps)
     - 69,996
     - 70,012
   * - SLVT cells
     - 0
     - 887 (1.3%)
   * - cell area
     - 10,543 um2
     - 10,549 um2
   * - utilization of the L (box)
     - 53.1% (39.8%)
     - 53.1% (39.8%)

.. code-block:: text

       0* | ... |  -188.632 |    -9369.6 |  -197334.8 |   1727 | u_merge.line_pending\[21\]\[6\]$_SDFF_PN0_/D
    final | ... |    -3.952 |    -5806.3 |       -4.0 |      1 | u_merge.close_index\[5\]$_SDFF_PN0_/D
    [INFO RSZ-0051] Resized 1035 instances: 103 up, 0 up match, 0 down, 932 VT

The hold figure is before any hold repair and without a clock tree. The
counts that drive hold repair are 14,504 flip-flops (14,500 scan flip-flops
and 4 reset synchronizer stages) and 2,456 connected macro inputs, of which
2,422 are data and control pins and 34 are clock pins. The chains were
stitched as 15 chains of 960 or 961 ``clk`` flip-flops and one of 89 ``hclk``
flip-flops, with the five synchronizer first stages each followed by its
second stage.

Critical paths
--------------

Before repair the worst paths start at the command FIFO's read pointer. The
pointer selects the head entry through the FIFO's output multiplexer, which
takes about 390 ps of the 41 levels, before the line address reaches the 64
comparators of the merge unit.

.. code-block:: text

    Startpoint: u_ingress.cmd_rd_ptr[0]$_SDFFE_PN0P_
    Endpoint: u_merge.line_pending[21][6]$_SDFF_PN0_
         3   11.5  146.1   66.0  388.2 ^ _070635_/Y (OAI21x1_ASAP7_75t_L)
                                -188.6   slack (VIOLATED)

After repair the worst path runs from a decoded head entry through the address
compare and the 64-way reduction into the encoder of the closing line, 34
levels. Buffers that fan the address out to the comparators take 175 ps before
the first XNOR.

.. code-block:: text

    Startpoint: u_ingress.decoded_entry[93]$_DFF_P_
    Endpoint: u_merge.close_index[5]$_SDFF_PN0_
         3   13.3   86.2   80.5  175.1 ^ place13561/Y (BUFx2_ASAP7_75t_L)
         1    1.1   15.6   60.5  235.6 v _071860_/Y (XNOR2x2_ASAP7_75t_L)
        39   33.4   45.8   57.5  674.1 v place9541/Y (BUFx10_ASAP7_75t_L)
                                  -1.3   slack (VIOLATED)

Run times on 8 threads: floorplan 1 minute 11 seconds, global placement with
stitching, repair and legalization 11 minutes 15 seconds, timing repair and
legalization about 8 minutes.

Not run
-------

Global routing, so no overflow figure, and no DRC. The clock tree, hold repair
and the fast corner are later stages. The early sign-off run on this database
passed its sdc, constrained, exceptions and tap checks in both modes.
