taps-ir-1
=========

Why ``make check-ir`` failed on ``route-10`` with the register files at their
Liberty power, and the tap placement that the tree stage takes from commit
29be64a on. Read with ``flow/check_ir.tcl`` (``IR_MACRO_MW=liberty``, the
register files at their power from the power run's ``power/instances.tsv`` of
``signoff-8``, 80.5 mW for the 17 macros, and the logic at 23.6 mW).

Where the drop was made
-----------------------

On ``route-10`` the worst VSS point, 3.39% (23.7 mV), is the pair of pin-end tap
buffers of ``u_line_buffer.g_data[3]``, ``clkbuf_macro_10_2`` and
``clkbuf_macro_11_3``. The register files' two clock pins lie one above the
other, so the two BUFx12 that drive them stood in adjacent rows at the edge of
the channel, on one shared VSS rail, at x = 44.93 um. The row begins there, so
the rail is fed from one side only, by the first M5 strap 3.5 um away. Along
the rail the drop falls by about 0.26 mV every 0.2 um, from 23.7 mV at the
buffers to the 18 to 19 mV of the surrounding grid. Every register file had its
two taps placed this way, at the edge of its channel; the other north-west
pairs read 19 to 21 mV.

Trial
-----

On a copy of ``route-10``'s final database, every pin-end tap buffer was moved
5.4 um (one M5 strap pitch) further into its channel, away from its macro, and
the drop read again. Only placement was changed; the check reads cell
positions and the power grid, not signal wires.

.. list-table::
   :header-rows: 1

   * - taps
     - VDD
     - VSS
     - worst VSS point
   * - at the channel edge (``route-10``)
     - 1.92%
     - 3.39%
     - ``clkbuf_macro_11_3`` and ``clkbuf_macro_10_2`` (45.36, 178.20)
   * - 5.4 um into the channel
     - 1.91%
     - 2.95%
     - ``u_line_buffer.g_data[0].u_ram.u_macro`` (18.22, 166.27)

The worst taps then read 19.9 mV (2.84%, ``g_data[0]``'s, at x = 7.02 um) and
19.5 mV (2.78%, ``g_data[3]``'s). The worst point is the north-west register
file itself, as on ``route-9`` (2.94%, ``power-lock-1``), 36 um north of the
nearest VSS bump site; ``grid-1`` records the grid attempts there. Its margin
is 0.05 points.

Change
------

``flow/cts.tcl`` places the last buffer of each tap chain ``macro_tap_setback``
(5.4 um) into the channel from the pin, on the side away from the macro, and
spreads the other buffers of the chain between the feed and that point. The
chain's count and planned delay still use the distance from the feed to the
pin. A tree stage run on ``route-10``'s placed database with this change gave
every register-file clock pin 29.5 to 31.8 ps of edge at SS and arrivals
within 12 ps of their plan at the slow corner.
