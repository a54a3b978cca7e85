signoff-5
=========

``signoff run signoff/lpcb.toml -j 4 --record`` on the layout of ``route-8``
(``route-7`` with the fourth repair round that moves the taps of
``u_line_buffer.g_data[3]``). The verdict is OPEN: 27 checks pass, and only
ir stands in signoff/pending, as a tool row. The run took 33 minutes on 4
jobs, beside the ECO's rerouting.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 832 s
   PASS  slack        42 of 42 items passed, 833 s
   PASS  routing      6 of 6 items passed, 1319 s
   OPEN  ir           1 of 2 items passed, 1418 s
           fail drop/VSS: 3.612 % (at most 3), 25.3 mV at u_line_buffer.g_data[0].u_ram.u_macro (18.22, 166.272)
   PASS  drc          3 of 3 items passed, 1929 s
   SIGNOFF OPEN lpcb (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - signoff-4 (``route-7``)
     - signoff-5 (``route-8``)
   * - setup at SS, TT, FF (func)
     - +2.9, +175.6, +247.5 ps
     - +2.9, +174.7, +248.3 ps
   * - hold at SS, TT, FF (func and shift)
     - +23.2, +17.1, +9.8 ps
     - +22.1, +17.1, +9.8 ps
   * - slew and capacitance misses
     - 0 and 0 (worst 319.8 ps at SS, 20.2 fF)
     - 0 and 0 (worst 319.8 ps at SS, 20.2 fF)
   * - port skew at SS, ``clk`` (limit 58.8 ps)
     - 53.1 ps
     - 53.0 ps (``axi_awvalid``'s register at 449.4 ps, mean 396.5)
   * - clock slew at TT (limit 60 ps)
     - 58.4 ps
     - 58.4 ps
   * - IR drop VDD / VSS (limit 3%)
     - 2.07% / 3.61%
     - 2.07% / 3.612%
   * - power
     - 133.5 mW
     - 133.5 mW (110.0 mW of it the macros as sign-off takes them)
   * - placed cells, cell area
     - 65,481, 10,462 um2
     - 65,482, 10,462 um2
   * - routed wire, vias
     - 642,136 um, 735,959
     - 642,158 um, 735,993

The ir command had been run alone on ``route-7`` at the start of this pass
(``--only ir``, signoff 1.6d) and read the same 3.612% on VSS, so the tool
row was tried again and stays.

Own checks
----------

``make own-checks SCAN_LOG=...`` on the same database, all passed:

* ``make four-state``: 26,712 samples, 0 control and 0 data misses.
* ``make scan-shift``: all 16 chains shift at their lengths (15 of 881 or
  882 flops, one of 88). The chain lengths were read from the
  global-placement log of a clean build of the same stage key (a fresh
  clone), because this build folder's log of that stage is still the partial
  one that ``signoff-4`` describes. The two global-placement databases are
  the same file byte for byte.
* ``make check-layout``: ``flow/check_floorplan.tcl`` passed every item, and
  ``flow/check_layout.tcl`` passed every item at both corners, with the
  write clocks counted at their planned lead:

  .. code-block:: text

      PASS  SLVT share: 1705 of 65482 cells, 2.60% (ceiling 25%)
      PASS  notch kept empty: 66717 routed nets and 2847536 shapes measured
      PASS  clock clk at slow: 13277 sinks, arrivals min 303.3, mean 396.4, max 461.9 ps; 17 write clocks counted 66.0 ps later, spread 104.5 ps (spread limit 120 ps, insertion limit 500 ps)
      PASS  clock clk at fast: 13277 sinks, arrivals min 186.9, mean 240.5, max 287.1 ps; 17 write clocks counted 40.0 ps later, spread 69.3 ps (spread limit 120 ps, insertion limit 500 ps)

* ``make check-ir`` at the required macro power: VDD 1.36% (9.5 mV), VSS
  1.69% (11.8 mV).
