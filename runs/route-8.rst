route-8
=======

A fourth round of the routed-database repair on ``route-7`` (``make final
FLOW_THREADS=12``, stages ``repair4`` and ``reroute4``), for the ``clk``
spread. The earlier stages were not run again.

Cause
-----

On ``route-7`` the earliest macro clock pins at SS were the taps of
``u_line_buffer.g_data[3]``. Its read clock arrived at 338.7 ps, 20.7 ps ahead
of the earliest register (359.4 ps) and about 38 ps ahead of its plan (the
registers' mean less 20 ps). Its write clock arrived at 277.9 ps. The tap
buffers hang far from the macro, and each was fed from a buffer higher up its
branch than the plan asked for:

.. code-block:: text

    rclk net clknet_macro_10 fanout 1 <- clkbuf_macro_10 BUFx12 (66.3,112.9) 323.0 ps
    rclk net delaynet_16_clk fanout 4 <- delaybuf_16_clk BUFx24 (66.3,112.6) 289.9 ps
    wclk net clknet_macro_11 fanout 1 <- clkbuf_macro_11 BUFx12 (30.1,86.7) 230.8 ps
    wclk net delaynet_32_clk fanout 2 <- delaybuf_32_clk BUFx24 (30.1,86.4) 202.2 ps

Arrivals at the buffer outputs at SS on ``route-7``'s final database. At FF
the macro's read inputs had 91.8 ps of hold slack and its write data 40.6 ps,
enough to let both clocks come about 20 ps later at FF.

Fix
---

``flow/repair_edits_4.tcl`` moves each tap buffer's input one buffer down the
same ungated branch: the read tap to ``delaynet_15_clk`` (319.5 ps) and the
write tap to ``clknet_3_2__leaf_clk`` (231.0 ps). Both new drivers stand
within 7 um of the old ones. The round's repair then added one delay cell
(hold) and mended one slew; 6 nets were touched and 5 wires destroyed. The
router went from 48 to 0 violations in 10 min 51 s (peak 27.5 GB):

.. code-block:: text

    eco: 6 nets touched, 5 wires destroyed
    eco: 1 delay cells, 6 nets to reroute
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 0.
    eco after routing, slow: setup 2.9 ps (0 endpoints), hold 15.4 ps (0 endpoints), 0 slew, 0 capacitance, 0 fanout
    eco after routing, fast: setup 252.7 ps (0 endpoints), hold 9.8 ps (0 endpoints), 0 slew, 0 capacitance, 0 fanout

Spread budget
-------------

The specification plans each write clock 40 ps ahead of its read clock at
FF, 66 ps at SS. ``flow/check_layout.tcl`` now counts each write clock at its
arrival plus that lead, so the spread measures the tree against its plan;
before, it counted the planned lead as skew. On ``route-7``'s final database
the new check fails at SS on ``g_data[3]``'s read clock, and on this run it
passes:

.. code-block:: text

    route-7 FAIL  clock clk at slow: 13277 sinks, arrivals min 277.9, mean 396.2, max 461.9 ps; 17 write clocks counted 66.0 ps later, spread 123.2 ps
                  earliest 338.7 ps (arrival 338.7) at u_line_buffer.g_data[3].u_ram.u_macro/rclk
    route-8 PASS  clock clk at slow: 13277 sinks, arrivals min 303.3, mean 396.4, max 461.9 ps; 17 write clocks counted 66.0 ps later, spread 104.5 ps
    route-8 PASS  clock clk at fast: 13277 sinks, arrivals min 186.9, mean 240.5, max 287.1 ps; 17 write clocks counted 40.0 ps later, spread 69.3 ps

.. list-table:: ``clk`` arrivals (``make check-layout`` and a per-kind count on the final database)
   :header-rows: 1

   * - figure
     - ``route-7``
     - ``route-8``
   * - ``g_data[3]`` read clock, SS / FF
     - 338.7 / 216.5 ps
     - 366.7 / 234.3 ps
   * - ``g_data[3]`` write clock, SS / FF
     - 277.9 / 184.6 ps
     - 310.0 / 203.9 ps
   * - registers, SS: earliest, latest, spread
     - 359.4, 461.9, 102.4 ps
     - 361.4, 461.9, 100.5 ps
   * - spread as budgeted, SS / FF (budget 120 ps)
     - 123.2 / 70.6 ps
     - 104.5 / 69.3 ps
   * - spread over the bare arrivals, SS / FF
     - 184.0 / 102.5 ps
     - 158.6 / 100.2 ps
   * - setup at SS / hold at FF, flow's extraction
     - 2.9 / 9.8 ps
     - 2.9 / 9.8 ps

The final database has 65,482 placed cells (``route-7``: 65,481), with the
L at 59.2%.
