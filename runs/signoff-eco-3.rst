signoff-eco-3
=============

``signoff run signoff/lpcb_eco.toml -j 8 --record`` on the ECO database of
``route-eco-4``, with the same locked limits as the frozen version and with
the rows lpcb_eco:slack, electrical, clocks, routing and drc taken out of
signoff/pending beforehand. The verdict is OPEN: 28 checks pass, and only ir
stands in signoff/pending, as the frozen version's tool row. The run took
19 minutes.

A run without ``--record`` just before (``signoff-eco-2``) gave the same
figures but ended SIGNOFF FAIL on the record check alone, because
runs/signoff.csv held no ``lpcb_eco`` row; this run wrote its 17 figures.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 173 s
           note: placement: frozen.except allows 19 changes
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed, 684 s
   OPEN  ir           1 of 2 items passed, 755 s
           fail drop/VSS: 3.6121 % (at most 3), 25.3 mV at u_line_buffer.g_data[0].u_ram.u_macro (18.22, 166.272)
   PASS  drc          3 of 3 items passed, 884 s
   PASS  clocks       16 of 16 items passed
   SIGNOFF OPEN lpcb_eco (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record
   figures: cells_added 59, cells_removed 19, cells_resized 9, cells_moved 0, nets_rerouted 233

.. list-table::
   :header-rows: 1

   * - item
     - signoff-eco-1 (``route-eco-3``, windowed routing)
     - signoff-eco-3 (``route-eco-4``, whole-die routing)
   * - setup at SS
     - -89.8 ps, 6 endpoints
     - +4.3 ps
   * - hold at FF, both modes
     - -9.5 ps, 3 endpoints
     - +10.0 ps
   * - slew / capacitance misses
     - 43 and 10 / 1
     - 0 / 0 (worst slew 313.9 ps, worst load 20.7 fF)
   * - port skew at SS, clock slew at TT
     - over their limits (the frozen tree of ``route-5``)
     - 55.0 ps and 58.4 ps, within 58.8 and 60
   * - routing markers, DRC
     - 78 corner-spacing markers, 14 M3.S.6
     - pass, pass
   * - IR drop VDD / VSS
     - 2.07% / 3.61%
     - 2.07% / 3.61%
   * - power
     - not recorded
     - 133.6 mW
   * - placed cells, wire
     - 
     - 65,521, 646,450 um

Own checks on the same database, with the ECO RTL for the four-state run:
``make four-state`` 26,712 samples with no unknown control output, PASS;
``make scan-shift`` (with ``SCAN_LOG`` set as in ``signoff-4``) all 16
chains at their lengths, PASS; ``flow/check_floorplan.tcl`` every item
passes (59.3% of the L, routing layers M2 to M7 on 66,796 routed nets);
``flow/check_layout.tcl`` SLVT share 2.63%, notch empty (2,858,264 shapes),
``clk`` spread 184.2 ps at slow (FAIL, as in the frozen version) and
104.2 ps at fast; ``make check-ir`` at the required macro power VDD 1.36%
and VSS 1.70%, PASS. The own checks were run one target at a time with the
ECO arguments of ``make own-checks OWN_VERSION=eco``.
