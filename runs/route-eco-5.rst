route-eco-5
===========

``make eco-final FLOW_THREADS=12`` on the final database of ``route-8``, the
same two ECO rounds as ``route-eco-4`` with the same edit script. The frozen
layout under the edit now carries the fourth repair round (the taps of
``u_line_buffer.g_data[3]``), and nothing in the ECO stages changed.

.. code-block:: text

    eco: 49 spares reused, 46 cells added, 17 cells removed
    eco: 7 changed registers, 95 cells and 183 nets in the edit
    eco after the edit, slow: changed registers setup 81.6 ps at u_credit.cmd_initial[3]$_SDFFE_PN1P_/D hold 32.1 ps at cmd_landed$_SDFF_PN0_/D
    eco setup round 0: 19 edit cells on paths within 40 ps, 19 resized
    eco: 186 nets touched, 88 wires destroyed
    [round 1 router: 1,324, 60, 22 and 0 violations, 15 min 16 s, peak 27.8 GB]
    eco after routing, slow: setup 3.2 ps (0 endpoints), hold 15.7 ps (0 endpoints), 1 slew, 0 capacitance, 0 fanout
    eco after routing, fast: setup 252.4 ps (0 endpoints), hold 9.4 ps (0 endpoints), 0 slew, 0 capacitance, 0 fanout
    eco after routing, slow: changed registers setup 29.7 ps at u_credit.cmd_initial[3]$_SDFFE_PN1P_/D hold 37.9 ps at u_credit.cmd_initial[3]$_SDFFE_PN1P_/SI

The slew miss after round 1 is the one of ``route-eco-4``,
``u_line_buffer.g_data[1].u_ram.wr_data[25]`` SI at 321.2 ps against 320.
Round 2 added 13 delay cells (7 in ``route-eco-4``), touched 24 nets and
destroyed 10 wires, and the router went 14 and 0 violations in 12 min 58 s:

.. code-block:: text

    eco after routing, slow: setup 3.2 ps (0 endpoints), hold 15.7 ps (0 endpoints), 0 slew, 0 capacitance, 0 fanout
    eco after routing, fast: setup 252.4 ps (0 endpoints), hold 10.0 ps (0 endpoints), 0 slew, 0 capacitance, 0 fanout

The two rounds took 50 minutes, beside the frozen version's sign-off run. The
final database has 65,528 placed cells.
