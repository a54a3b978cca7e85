First placement
===============

The first netlist (``synthesis-1``) was placed with ``make gplace`` and the
detailed placement script: timing-driven global placement at a target density
of 0.62, chain stitching, port buffers, ``repair_design``, then
``repair_timing`` with threshold swaps to SLVT, and legalization. Timing is at
the slow corner with ideal clocks, 5% derates and the flow's constraints, in
which ``scan_en`` and ``test_mode`` are free.

Constraint fault
----------------

The worst path of the unrepaired placement came from a test pin, not from the
design.

.. code-block:: text

    Startpoint: test_mode (input port clocked by hclk)
    Endpoint: u_merge.free_slot[43]$_SDFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
                          750.0  750.0 v input external delay
                         1176.0 1176.0   max_delay
                                 -101.8   slack (VIOLATED)

``test_mode`` and ``scan_en`` carried an input delay on ``clk`` and a second one
on ``hclk``. The second made every path from them into the ``clk`` domain a
crossing, and the crossing bound of 1176 ps then counted the 750 ps budget of
``hclk``. Both pins now carry a delay on ``clk`` alone. Their paths into the
``hclk`` domain stay bounded by the crossing limit, and in the sign-off modes
both pins are held by case analysis.

Timing repair
-------------

.. code-block:: text

       0* | ... |  -190.230 |   -14725.5 |  -206727.3 |   1737 | cq_enq_wait_seq\[15\]$_SDFFE_PN0P_/D
    final | ... |   -19.581 |    -5867.5 |    -3981.2 |    438 | u_merge.line_remaining\[27\]\[15\]$_DFFE_PP_/D
    [INFO RSZ-0051] Resized 954 instances: 132 up, 0 up match, 0 down, 822 VT

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - after repair and legalization
   * - setup WNS, clk
     - -182.3 ps
     - -15.4 ps
   * - setup TNS
     - -246.9 ns
     - -2.0 ns
   * - placed cells
     - 70,340
     - 70,368
   * - SLVT cells
     - 0
     - 762 (1.1%)

Repair took 7 minutes 40 seconds. The scan stitching of this run found no
synchronizer first stage, because both stages of ``lpcb_sync`` sit behind the
synchronous reset gate, which the structural trace did not pass. Stages are now
found by the register name of the wrapper, and the second stage as the one
flip-flop that the first feeds within two gates.
