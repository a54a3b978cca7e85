signoff-eco-5
=============

``signoff run signoff/lpcb_eco.toml -j 4 --record`` on the layout of
``route-eco-5`` (the ECO built on ``route-8``), run again after the rtl
failure of ``signoff-eco-4``, beside the detailed routing of ``clean-1``.
The verdict is OPEN: 28 checks pass, and only ir stands in signoff/pending,
as a tool row. The run took 39 minutes on 4 jobs.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 234 s
   PASS  slack        42 of 42 items passed, 962 s
   OPEN  ir           1 of 2 items passed, 1110 s
   PASS  routing      6 of 6 items passed, 1551 s
   PASS  rtl          6 of 6 items passed, 2256 s
   PASS  drc          3 of 3 items passed, 2266 s
   SIGNOFF OPEN lpcb_eco (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - signoff-eco-3 (``route-eco-4``)
     - signoff-eco-5 (``route-eco-5``)
   * - setup at SS, TT, FF (func)
     - +4.3 ps at SS
     - +3.2, +174.5, +246.5 ps
   * - hold at SS, TT, FF (func and shift)
     - +10.0 ps at FF
     - +23.1, +17.1, +10.0 ps
   * - slew and capacitance misses
     - 0 and 0 (worst 313.9 ps at SS, 20.7 fF)
     - 0 and 0 (worst 313.9 ps at SS, 22.6 fF at FF against 23.0)
   * - port skew at SS, ``clk`` (limit 58.8 ps)
     - 55.0 ps
     - 54.8 ps
   * - clock slew at TT (limit 60 ps)
     - 58.4 ps
     - 58.3 ps
   * - frozen: pins, pin order, outline, placement
     - pass
     - pass; 65 cells added, 19 removed, 9 resized, none moved, 252 nets rerouted
   * - IR drop VDD / VSS (limit 3%)
     - 2.07% / 3.61%
     - 2.07% / 3.61%
   * - power
     - 133.6 mW
     - 133.6 mW
   * - placed cells, cell area
     - 65,521, 10,465 um2
     - 65,528, 10,466 um2

Own checks
----------

``make own-checks OWN_VERSION=eco`` on the same database (chain lengths read
as for ``signoff-5``) passed every check: four-state on the patched RTL
(26,712 samples, no miss), all 16 chains shifted at their lengths,
``flow/check_floorplan.tcl`` and ``flow/check_layout.tcl`` at both corners,
and ``make check-ir`` at the required macro power (VDD 1.36%, VSS 1.69%):

.. code-block:: text

    PASS  SLVT share: 1721 of 65528 cells, 2.63% (ceiling 25%)
    PASS  clock clk at slow: 13277 sinks, arrivals min 303.4, mean 396.9, max 462.1 ps; 17 write clocks counted 66.0 ps later, spread 104.7 ps (spread limit 120 ps, insertion limit 500 ps)
    PASS  clock clk at fast: 13277 sinks, arrivals min 186.9, mean 240.9, max 288.8 ps; 17 write clocks counted 40.0 ps later, spread 70.8 ps (spread limit 120 ps, insertion limit 500 ps)

The first attempt failed its four-state run: the ECO's source list was built
with the shell's ``ls``, whose one-name-a-line output cut the compile's
command after the first model. The list is now made with make's wildcard
(commit f935b32), and the whole target was run again.
