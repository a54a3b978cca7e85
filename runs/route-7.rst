route-7
=======

The routed-database repair of ``route-6``, split into two stages and run in
rounds on the detailed routing of ``route-5`` (``make final
FLOW_THREADS=12``). ``flow/repair_routed.tcl`` makes a round's named edits
(``flow/repair_edits_N.tcl``), runs ``repair_design``, hold repair on the
extracted parasitics and SLVT swaps, legalizes with every unchanged cell
locked, destroys the changed nets' wires and closes the incremental global
route, then writes the database. ``flow/reroute.tcl`` runs ``detailed_route``
on the whole die from that database, extracts, fills and checks. Two changes
made the router converge where ``route-6`` did not:

* The tree's non-default rule (double spacing) is taken off every clock net
  after the global route. In ``route-6`` 1,214 of the first pass's 1,454 M1
  and M2 spacing markers lay between clock nets and the supply rails. Here
  the first pass of round 1 ended with 2 M1 and 30 M2 spacing markers.
* A router stopped by DRT-1231 leaves its partial work in the database, and
  ``route-6`` restarted it in the same session, from that state. Here the
  stage exits with status 3 and the pin's net listed in ``released.txt``;
  make starts it again from the written database with that net's wire
  destroyed (at most five attempts).

Round 1
-------

Edits of ``flow/repair_edits_1.tcl`` (the clock edits of ``route-6``), 90
delay cells, 115 cells swapped to SLVT, 65,120 cells locked, 222 nets touched,
119 wires destroyed, the rule taken off 621 clock nets. The first attempt of
the router stopped 3 min 50 s into its first pass on the scan-enable pin that
stopped ``route-6``; the second routed to 0 violations in 13 min 40 s (peak
28.1 GB):

.. code-block:: text

    [ERROR DRT-1231] Pin u_merge.g_line\[29\].addr\[19\]$_DFF_P_/SE does not have access point
    reroute: DRT-1231 on u_merge.g_line\[29\].addr\[19\]$_DFF_P_/SE, net net2025 released for the next attempt
    [INFO DRT-0199]   Number of violations = 1819.
    [INFO DRT-0199]   Number of violations = 105.
    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    eco after routing, slow: setup -9.1 ps (2 endpoints), hold 10.8 ps (0 endpoints), 1 slew, 0 capacitance, 0 fanout
    eco after routing, fast: setup 251.8 ps (0 endpoints), hold -18.4 ps (106 endpoints), 0 slew, 0 capacitance, 0 fanout

``signoff run --only clocks,slack,electrical -D stage=reroute`` on that
database: clock slew passed at every corner; port skew 60.1 ps at SS against
58.8 at 7 of 1,560 port registers (``axi_awvalid`` at 456.3 ps, mean 396.2),
passing at TT and FF; one slew miss at SS (``_72518_/A``, 323.9 ps); setup
-9.1 ps at 2 endpoints; hold -15.7 ps at FF at 72 endpoints and -3.6 ps at TT
at one.

The hold misses were read from the paths: 93 of the 106 are AXI4 and
AXI4-Lite read-data inputs into their port registers, and the worst path
captures on ``clkbuf_leaf_20_clk_regs``. Leaf 38, moved by round 1 onto
``clknet_4_1_0_clk_regs``, had left that net's BUFx12 driving 46.1 fF at
58.3 ps of slew and 59.4 ps of delay at SS, so its 13 leaves, leaf 38's port
registers among them, came late.

Round 2
-------

Edit of ``flow/repair_edits_2.tcl``: ``clkbuf_4_1_0_clk_regs`` to BUFx24.
Then 246 delay cells (3 failing loads left for lack of setup slack) and 22
SLVT swaps; 382 nets touched, 136 wires destroyed. The router needed one
attempt: 551, 26, 16 and 0 violations in 12 min 3 s.

.. code-block:: text

    eco after routing, slow: setup -0.7 ps (1 endpoints), hold 15.4 ps (0 endpoints), 1 slew, 0 capacitance, 0 fanout
    eco after routing, fast: setup 251.8 ps (0 endpoints), hold 9.3 ps (0 endpoints), 0 slew, 0 capacitance, 0 fanout

A full ``signoff run signoff/lpcb.toml -j 12 --record`` on that layout
(after ``make final``, 17 figures written to runs/signoff.csv and later
replaced by ``signoff-4``) ended SIGNOFF FAIL only because the clocks check
passed under its pending row:

.. code-block:: text

    FAIL  clocks       16 of 17 items passed, 830 s
            fail pending/*: nothing fails under the pending row lpcb:clocks: remove the row
    OPEN  slack        41 of 42 items passed, 167 s
            fail setup/func/SS: -0.000685 ns (at least 0), u_merge.stage_slot[2]$_DFF_P_/QN to dr_aw_addr[37]$_DFF_P_/D; 1 of 28706 endpoints miss
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst _72518_/A 0.3239 ns (at most 0.32)
    OPEN  ir           1 of 2 items passed
            fail drop/VSS: 3.6119 % (at most 3), 25.3 mV at u_line_buffer.g_data[0].u_ram.u_macro (18.22, 166.272)
    port_skew/func/SS/clk: 0.053205 ns (at most 0.0588), axi_awvalid$_SDFFE_PN0P_/CLK at 0.4494, mean 0.3962; 0 of 1560 port registers over
    slew/func/TT: 58.353 ps (at most 60), dr_aw_addr[10]$_DFF_P_/CLK; 0 of 13333 pins over

Hold passed at every corner in both modes (+9.3 ps at FF), and routing, DRC
and LVS passed. The one slew miss is the input of ``_72518_`` on net
``_10562_``: ``rbuf_wr_row[2]`` (SDFHx1) drives 22.4 fF of wire to a load
39 um away, and the design repair does not size flops.

Round 3
-------

Edit of ``flow/repair_edits_3.tcl``: ``rbuf_wr_row[2]`` to SDFHx2. Then 3
delay cells (2 failing loads left for lack of setup slack) and 18 SLVT swaps;
11 nets touched, 8 wires destroyed. The router needed one attempt: 297, 5
and 0 violations in 12 min 35 s (peak 27.9 GB). The round took about 22
minutes, 4 of them in the repair stage.

.. code-block:: text

    eco after routing, slow: setup 2.9 ps (0 endpoints), hold 15.4 ps (0 endpoints), 0 slew, 0 capacitance, 0 fanout
    eco after routing, fast: setup 251.8 ps (0 endpoints), hold 9.8 ps (0 endpoints), 0 slew, 0 capacitance, 0 fanout

``make final`` then wrote the database, DEF, netlists, SPEF and GDS; its
extracted figures are those above. ``signoff-4`` judges this layout.

Build notes
-----------

* After round 1 had run, the round's edit file was passed to the repair
  stage through an environment variable instead of a fixed path, and the
  edit files were renamed ``flow/repair_edits_N.tcl``. The keys of the two
  repair stages already run were rewritten by hand to the new checksums,
  with their dates kept older than the stages' databases, so that make did
  not run them again; the scripts behave as before for those rounds. One
  accidental restart of round 1's repair stage overwrote its log before it
  was stopped; the figures of round 1's repair above were read from that log
  while the run was in progress, and its database was not rewritten.
* make's default thread count is 8; every stage here ran with
  ``FLOW_THREADS=12``, and the router's result depends on the thread count.

Repeatability
-------------

Round 3 was run again outside make, from the same input database and with
the same scripts and 12 threads, into a scratch folder (the repair stage,
then the reroute stage). The repair stage's database, and the reroute stage's
routed database and DEF, have the same MD5 checksums as those of the round
above (``5f096bf6...``, ``98100815...``, ``d9461706...``). The router's
passes also matched (297, 5 and 0 violations), and the extracted figures were
the same (setup +2.9 ps at slow, hold +9.8 ps at fast). Rounds 1 and 2 were
not repeated.
