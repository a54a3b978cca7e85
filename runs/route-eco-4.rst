route-eco-4
===========

``make eco-final FLOW_THREADS=12`` on the final database of ``route-7``: the
functional ECO (the partial-write credit change) with the routed-database
stages of the frozen flow in place of the windowed routing of
``route-eco-3``, whose spliced wires had left 78 corner-spacing markers and
14 M3.S.6 errors in ``signoff-eco-1``. The edit script is the one of
``eco-netlist-1`` (the frozen netlist is unchanged).

Round 1 runs ``flow/repair_routed.tcl`` with the edit
(``ECO_EDIT_TCL``): the edit, then estimates from placement, buffers ahead of
the edit's loads on slow frozen nets, sizing of the edit's cells on paths into
the changed registers and hold repair on the edit's own nets; then
``flow/reroute.tcl`` routes the whole die. Round 2 runs the frozen flow's
repair (electrical, hold, SLVT) without named edits on that routed layout,
for what the rerouting left, and routes again.

.. code-block:: text

    eco: 7 changed registers, 95 cells and 183 nets in the edit
    eco after the edit, slow: changed registers setup 81.6 ps at u_credit.cmd_initial[3]$_SDFFE_PN1P_/D hold 32.1 ps at cmd_landed$_SDFF_PN0_/D
    eco: 3 buffers ahead of the edit's loads on slow frozen nets
    eco setup round 0: 19 edit cells on paths within 40 ps, 19 resized
    eco after repair, slow: changed registers setup 50.3 ps at u_merge.first_half_partial$_DFFE_PP_/D hold 39.4 ps at u_credit.cmd_initial[3]$_SDFFE_PN1P_/SI
    eco: 186 nets touched, 88 wires destroyed
    eco: 46 cells added, 49 spares reused, 17 cells removed, 19 resized
    [round 1 router: 1,331, 56, 28, 1, 1 and 0 violations, 16 min 24 s, peak 28.0 GB]
    eco after routing, slow: setup 4.3 ps (0 endpoints), hold 15.8 ps (0 endpoints), 1 slew, 0 capacitance, 0 fanout
    eco after routing, fast: setup 251.4 ps (0 endpoints), hold 9.8 ps (0 endpoints), 0 slew, 0 capacitance, 0 fanout
    eco after routing, slow: changed registers setup 32.0 ps at u_credit.cmd_initial[3]$_SDFFE_PN1P_/D hold 37.8 ps at u_credit.cmd_initial[3]$_SDFFE_PN1P_/SI

The one slew miss after round 1 was ``u_line_buffer.g_data[1].u_ram.wr_data[25]``
SI at 321.6 ps, on a frozen net that the whole-die route had laid
differently. Round 2 then added 7 delay cells and swapped no cell; 14 nets
touched, 6 wires destroyed, and the router went 21 and 0 violations in
11 min 1 s:

.. code-block:: text

    eco after routing, slow: setup 4.3 ps (0 endpoints), hold 15.8 ps (0 endpoints), 0 slew, 0 capacitance, 0 fanout
    eco after routing, fast: setup 251.4 ps (0 endpoints), hold 10.0 ps (0 endpoints), 0 slew, 0 capacitance, 0 fanout

The two rounds took 55 minutes, part of it beside the sign-off run of the
frozen version. The final database has 65,521 placed cells. The 17 removed
cells are those that signoff/lpcb_eco.toml lists under [frozen] except, as in
``route-eco-3``.
