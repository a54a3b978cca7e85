route-eco-6
===========

``make eco-source eco-final FLOW_THREADS=10`` on the final database of
``route-9`` (with its 25 final SLVT swaps), the same edit script and ECO
stages as ``route-eco-5``. The stages now also carry the clock slew reading
of the second round and the final stage's SLVT swaps near failing setup. A
first start on ``route-9``'s unswapped final database was stopped in its
first detailed routing when the final stage changed. It ran beside the
frozen version's sign-off run (``signoff-7``) and, for its last 15 minutes,
a CI run of a fresh clone.

.. code-block:: text

    eco: 49 spares reused, 46 cells added, 17 cells removed
    eco: 7 changed registers, 95 cells and 183 nets in the edit
    eco after the edit, slow: changed registers setup 86.6 ps at u_credit.cmd_initial[3]$_SDFFE_PN1P_/D hold 32.5 ps at cmd_landed$_SDFF_PN0_/D
    eco setup round 0: 19 edit cells on paths within 40 ps, 19 resized
    [round 1 router: 1,331, 77, 27 and 0 violations, 12 min 37 s, peak 26.9 GB]
    eco after routing, slow: setup 7.2 ps (0 endpoints), hold 18.4 ps (0 endpoints), 0 slew, 0 capacitance, 0 fanout
    eco after routing, fast: setup 252.7 ps (0 endpoints), hold 6.0 ps (0 endpoints), 0 slew, 0 capacitance, 0 fanout
    eco after routing, slow: changed registers setup 34.6 ps at u_credit.cmd_initial[3]$_SDFFE_PN1P_/D hold 35.4 ps at u_credit.cmd_initial[3]$_SDFFE_PN1P_/SI

Round 2 read no register clock pin over 57 ps at TT, added 13 delay cells,
touched 26 nets and destroyed 13 wires; the router went 41 and 0 violations
in 13 min 23 s (peak 27.0 GB), and the round ended at +7.2 ps of setup at SS
and +5.9 ps of hold at FF. The final stage then swapped 40 cells to SLVT on
paths within 8 ps of failing setup:

.. code-block:: text

    final round 0: 57 cells on paths within 8 ps, 40 swapped to SLVT
    slow  setup max  wns       9.8 ps  tns         0.0 ps
    fast  hold  min  wns       5.9 ps  tns         0.0 ps

The build took 49 minutes. The final database has 65,184 placed cells
(1,682 SLVT, 2.6%) and 10,460 um2 of cells.
