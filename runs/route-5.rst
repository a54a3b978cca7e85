route-5
=======

``make final`` at commit ee8a270 from the global routing of
``global-route-7``: detailed routing on 12 threads, the SLVT swaps of the
routed-database stage, extraction and GDS. Detailed routing ended with no
violation after 89.6 minutes at a peak of 28.8 GB.

::

   [INFO DRT-0199]   Number of violations = 0.
   eco: 15 setup and 9 hold endpoints failing, 0 routing violations
   eco: 128 cells swapped to SLVT

Extracted timing of the final stage, with the route-4 figures of the second
pass for comparison:

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - route-5
   * - cells (taps and fill apart), utilization of the L
     - 78,298, 63.5%
     - 65,129, 59.2%
   * - delay cells at the tree and at global routing
     - 9,719 and 7,552
     - 104 and 1,144
   * - setup WNS at SS after the swaps
     - +9.2 ps
     - +4.5 ps
   * - hold WNS at FF
     - -38.1 ps (165 endpoints)
     - -7.4 ps (9 endpoints, 26.4 ps in all)
   * - slew and capacitance misses, flow report
     - 231 and 34
     - 41 and 0
   * - ``clk`` registers at SS, mean / latest / spread
     - not recorded / 498.1 / 140.4 ps
     - 396.0 / 494.9 / 140.6 ps
   * - ``clk`` macros at SS, mean / latest
     - not recorded
     - 381.0 / 414.7 ps

The remaining slew misses are on scan inputs and a few buffers whose routed
wires are longer than the placement and routing estimates that the design
repair used (the worst, ``u_line_buffer.g_data[2].u_ram.wr_data[13]`` SI at
415 ps against 320 ps). The routed-database stage still only swaps cells, so
it does not repair them or the last hold misses. The latest registers are
those of ``global-route-7``, the AXI4 valid registers on long level-4 nets of
the register tree. The picture is ``route-5.png``.
