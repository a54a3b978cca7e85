signoff-eco-6
=============

``signoff run signoff/lpcb_eco.toml -j 4 --record`` on the final database of
``route-eco-6``, the ECO built on ``route-9``. The verdict is OPEN: 28 checks
pass, frozen among them, and only ir stands in signoff/pending, as the tool
row of the frozen version. The run took 32 minutes on 4 jobs.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 159 s
           note: placement: frozen.except allows 19 changes
   PASS  slack        42 of 42 items passed, 782 s
   PASS  clocks       16 of 16 items passed, 1561 s
   OPEN  ir           1 of 2 items passed, 1308 s
           fail drop/VSS: 3.6097 % (at most 3), 25.3 mV at u_line_buffer.g_data[0].u_ram.u_macro (18.22, 166.272)
   PASS  rtl          6 of 6 items passed, 1899 s
   SIGNOFF OPEN lpcb_eco (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - signoff-eco-5 (``route-eco-5``)
     - signoff-eco-6 (``route-eco-6``)
   * - setup at SS, TT, FF (func)
     - +3.2 ps at SS
     - +1.7, +174.1, +245.1 ps
   * - hold at SS, TT, FF
     - +10.0 ps at FF
     - +30.6, +17.1, +5.9 ps
   * - slew and capacitance misses
     - 0 and 0
     - 0 and 0 (worst slew 317.4 ps at SS, worst load 21.7 fF)
   * - port skew at SS, ``clk`` / clock slew at TT
     - 54.8 / 58.3 ps
     - 52.2 / 51.0 ps
   * - frozen: pins, pin order, outline, placement
     - pass
     - pass, 0 changes outside the 19 that ``frozen.except`` lists
   * - IR drop VDD / VSS
     - 2.07% / 3.61%
     - 2.07% / 3.610%
   * - power
     - 133.6 mW
     - 133.6 mW
   * - placed cells, cell area
     - 65,528, 10,466 um2
     - 65,184, 10,460 um2
   * - routed wire, vias
     - 646,485 um
     - 644,959 um, 735,026
   * - lines, branches, mutants
     - 100%, 99.5%, 29 of 30
     - 100%, 99.5%, 96.7%

The final stage's 40 SLVT swaps keep each cell's layout and place, and the
frozen check reads no placement change beyond the listed ones.

Own checks
----------

``make own-checks OWN_VERSION=eco`` on the ECO database and RTL, all passed:
the four-state run (26,712 samples, 0 unknown control outputs), the scan
shift through all 16 chains at their lengths, ``flow/check_floorplan.tcl``
and ``flow/check_layout.tcl`` at both corners, and ``make check-ir`` at the
required macro power (VDD 1.39%, VSS 1.63%):

.. code-block:: text

    PASS  SLVT share: 1682 of 65184 cells, 2.58% (ceiling 25%)
    PASS  clock clk at slow: 13277 sinks, arrivals min 303.1, mean 395.8, max 458.5 ps; 17 write clocks counted 66.0 ps later, spread 105.4 ps (spread limit 120 ps, insertion limit 500 ps)
    PASS  clock clk at fast: 13277 sinks, arrivals min 190.1, mean 239.9, max 282.8 ps; 17 write clocks counted 40.0 ps later, spread 66.1 ps (spread limit 120 ps, insertion limit 500 ps)
