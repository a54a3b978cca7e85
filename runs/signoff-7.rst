signoff-7
=========

``signoff run signoff/lpcb.toml -j 4 --record`` on the final database of
``route-9``, after the final stage's 25 SLVT swaps. The verdict is OPEN: 27
checks pass, and only ir stands in signoff/pending, as a tool row. The run
took 25 minutes on 4 jobs, beside the ECO's build.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 492 s
   PASS  electrical   13 of 13 items passed, 489 s
   PASS  clocks       16 of 16 items passed, 1191 s
   OPEN  ir           1 of 2 items passed, 890 s
           fail drop/VSS: 3.6094 % (at most 3), 25.3 mV at u_line_buffer.g_data[0].u_ram.u_macro (18.22, 166.272)
   PASS  routing      6 of 6 items passed, 1149 s
   PASS  drc          3 of 3 items passed, 1494 s
   SIGNOFF OPEN lpcb (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - signoff-5 (``route-8``)
     - signoff-7 (``route-9``)
   * - setup at SS, TT, FF (func)
     - +2.9, +174.7, +248.3 ps
     - +0.5, +174.4, +246.0 ps
   * - hold at SS, TT, FF (func and shift)
     - +22.1, +17.1, +9.8 ps
     - +30.3, +17.1, +5.9 ps
   * - slew and capacitance misses
     - 0 and 0
     - 0 and 0
   * - port skew at SS, ``clk`` (limit 58.8 ps)
     - 53.0 ps
     - 50.5 ps (``u_axi_master.r_data_q[71]`` at 445.1 ps, mean 394.6)
   * - clock slew at TT (limit 60 ps)
     - 58.4 ps
     - 51.0 ps at ``u_merge.g_line[20].addr[11]``; 0 of 13,333 register
       clock pins over
   * - IR drop VDD / VSS (limit 3%)
     - 2.07% / 3.612%
     - 2.07% / 3.609%
   * - power
     - 133.5 mW
     - 133.5 mW (110.0 mW of it the macros as sign-off takes them)
   * - placed cells, cell area
     - 65,482, 10,462 um2
     - 65,139, 10,456 um2
   * - routed wire, vias
     - 642,158 um, 735,993
     - 640,539 um, 732,084
   * - lines, branches, mutants (all, control)
     - 100%, 99.5%, 29 of 30
     - 100%, 99.5%, 96.7% and 100%

Setup at SS passes by 0.5 ps, on another input-port path
(``tl_cmd_flit[0]`` to ``u_ingress.in_entry[146]``); the flow's extraction
read +8.3 ps on the same database, so the flow reads input-port paths up to
about 8 ps more kindly than sign-off does, and the final stage's 8 ps margin
left 0.5 ps. The clock slew figure is the one that the flow's own reading
at TT gives on the same database (51.0 ps at the same pin), and the item
counts 13,333 pins, the registers' clock pins; the register files' clock
pins, which that reading puts at up to 157 ps behind their taps, are not
among them.

The ir command was tried again (signoff 1.6d) and read the same VSS figure
as on ``route-5``, ``route-7`` and ``route-8``, so the tool row stays.

Own checks
----------

``make own-checks`` on the same database, all passed:

* ``make four-state``: 26,712 samples, 0 control and 0 data misses.
* ``make scan-shift``: all 16 chains shift at their lengths (881 or 882
  flops on ``clk``, 88 on ``hclk``), 946 cycles.
* ``make check-layout``: ``flow/check_floorplan.tcl`` passed every item
  (59.2% of the L), and ``flow/check_layout.tcl`` passed every item at both
  corners:

  .. code-block:: text

      PASS  SLVT share: 1627 of 65139 cells, 2.50% (ceiling 25%)
      PASS  notch kept empty: 66374 routed nets and 2832621 shapes measured
      PASS  clock clk at slow: 13277 sinks, arrivals min 301.8, mean 394.5, max 457.6 ps; 17 write clocks counted 66.0 ps later, spread 105.8 ps (spread limit 120 ps, insertion limit 500 ps)
      PASS  clock hclk at slow: 90 sinks, arrivals min 147.0, mean 157.3, max 162.7 ps; 0 write clocks counted 66.0 ps later, spread 15.7 ps (spread limit 120 ps, insertion limit 500 ps)
      PASS  clock clk at fast: 13277 sinks, arrivals min 189.3, mean 239.2, max 282.3 ps; 17 write clocks counted 40.0 ps later, spread 66.1 ps (spread limit 120 ps, insertion limit 500 ps)

* ``make check-ir`` at the required macro power: VDD 1.39% (9.7 mV), VSS
  1.63% (11.4 mV).

``make views VIEWS_VERSION=frozen FLOW_THREADS=2`` wrote the frozen views
from this database and read them back (``views-4``).
