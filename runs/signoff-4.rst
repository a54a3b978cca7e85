signoff-4
=========

``signoff run signoff/lpcb.toml -j 8 --record`` on the layout of ``route-7``
(three rounds of repair on the routed database, ``make final
FLOW_THREADS=12``), with the rows lpcb:slack, lpcb:electrical and
lpcb:clocks taken out of signoff/pending beforehand. The verdict is OPEN:
27 checks pass, and only ir stands in signoff/pending, as a tool row. The
run took 22 minutes.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 352 s
   PASS  slack        42 of 42 items passed, 355 s
   PASS  routing      6 of 6 items passed, 928 s
   PASS  drc          3 of 3 items passed, 1183 s
   OPEN  ir           1 of 2 items passed, 1191 s
           fail drop/VSS: 3.6119 % (at most 3), 25.3 mV at u_line_buffer.g_data[0].u_ram.u_macro (18.22, 166.272)
   PASS  clocks       16 of 16 items passed, 1322 s
   SIGNOFF OPEN lpcb (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - signoff-2 (``route-5``)
     - signoff-4 (``route-7``)
   * - setup at SS, TT, FF (func)
     - +4.5 ps at SS
     - +2.9, +175.6, +247.5 ps
   * - hold at SS, TT, FF (func and shift)
     - -7.4 ps at FF, 4 endpoints
     - +23.2, +17.1, +9.8 ps
   * - slew misses at SS / FF
     - 31 / 10
     - 0 / 0 (worst 319.8 ps at SS)
   * - capacitance misses
     - 0
     - 0 (worst 20.2 fF against 23.0)
   * - port skew at SS, ``clk`` (limit 58.8 ps)
     - 98.9 ps, 14 registers
     - 53.1 ps (``axi_awvalid``'s register at 449.4 ps, mean 396.3)
   * - clock slew at TT (limit 60 ps)
     - 72.4 ps, 5 pins
     - 58.4 ps
   * - IR drop VDD / VSS (limit 3%)
     - 2.07% / 3.61%
     - 2.07% / 3.61%
   * - power
     - 133.5 mW
     - 133.5 mW (110.0 mW of it the macros as sign-off takes them)
   * - placed cells, cell area
     - 65,129, 10,439 um2
     - 65,481, 10,462 um2
   * - routed wire, vias
     - 641,367 um
     - 642,136 um, 735,959
   * - routing, DRC, LVS, equivalence, RTL, gate-level simulation
     - pass
     - pass

The IR row is the tool row of signoff/pending: sign-off adds [power.macro_mw]
to each register file's own Liberty power. The same command was run alone on
``route-5`` at the start of this pass with signoff 1.6d
(``--only ir``) and read the same 3.612% on VSS, so the row was tried again
and stays.
