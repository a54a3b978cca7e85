Sign-off run on the second pass
===============================

``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` built
the layout of ``route-4`` and ran ``signoff run signoff/lpcb.toml`` (every
check, modes func and shift) and the own checks. That run failed only on the
pending rows of checks that now pass (routing, DRC, LVS, rtl, equiv, gatesim,
power and the rest), so signoff/pending was rewritten from its results and
``signoff run signoff/lpcb.toml -j 12 --record`` was run again on the same
build:

.. code-block:: text

    SIGNOFF OPEN lpcb (not signed off): 23 passed; open: ir, slack, clocks, electrical, goals;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail hold/func/FF: -0.038145 ns (at least 0), u_ingress.dat_in_flit[74]$_DFF_P_/QN to
      u_line_buffer.g_data[1].u_ram.wr_data[10]$_DFF_P_/D; 165 of 28704 endpoints miss, by 3.438 ns in all
    fail hold/func/TT: -0.020255 ns, 79 of 28704 endpoints
    fail slew/func/SS: 231 pins over; worst hold_route_29222792/Y 0.7364 ns (at most 0.32)
    fail capacitance/func/SS: 34 pins over; worst hold_route_29222792/Y 40.33 fF (at most 23.04)
    fail port_skew/func/SS/clk: 0.083593 ns (at most 0.0588), axi_wvalid$_SDFFE_PN0P_/CLK at 0.4724, mean 0.3888
    fail slew/func/TT: 81.25 ps (at most 60), dr_aw_addr[36]$_DFF_P_/CLK; 22 of 13313 pins over
    fail drop/VDD: 3.618 % (at most 3), 25.3 mV at clkbuf_macro_8 (55.08, 178.47)
    fail drop/VSS: 6.1349 % (at most 3), 42.9 mV at u_line_buffer.g_data[0].u_ram.u_macro (18.22, 166.272)
    figures: setup_slack_ns=0.009172 hold_slack_ns=-0.038145 power_mw=132.157 wire_length_um=633538

Setup passes at every corner in both modes. The worst hold path is captured
through the line buffer's stage clock gate, whose leaf buffer takes 107 ps at
FF against about 20 ps for its neighbours, so the capture clock arrives
110 ps after the launch clock (``timing/func/FF/hold.rpt``):

.. code-block:: text

    0.0008    0.2202 ^ u_ingress.dat_in_flit[74]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0229    0.2863 v _56306_/Y (OAI21x1_ASAP7_75t_L)
    0.0190    0.3053 v hold_route_63323133/Y (HB1xp67_ASAP7_75t_L)
              0.3054   data arrival time
    0.0203    0.2218 ^ clkbuf_2_3_0_u_line_buffer.stage_clk/Y (BUFx12_ASAP7_75t_L)
    0.1070    0.3288 ^ clkbuf_leaf_17_u_line_buffer.stage_clk/Y (BUFx12_ASAP7_75t_L)
    0.0008    0.3295 ^ u_line_buffer.g_data[1].u_ram.wr_data[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The same kind of slow leaf net gives the clock slew misses. Leaf nets of the
gated trees are the next pass's first fix, ahead of more delay cells.

Own checks on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make four-state``
     - pass, 0 unknown control outputs in 26,712 samples
   * - ``make scan-shift``
     - pass, 15 chains of 881 or 882 flops and one of 88, each at its length
   * - ``make check-ir``
     - pass, VDD 1.86% and VSS 2.47% with the macros at 1.5 and 2.5 mW
   * - ``make check-layout``
     - fails: the L at 63.5% (ceiling 62%), ``clk`` spread 140.4 ps at slow
       (budget 120 ps), and 11 nets whose routing guides enter the notch

The first ``check-layout`` on this database stopped in the notch item,
because a routed wire's bounding box cannot be read from Tcl in this
release; the item now reads the nets' guides, which the detailed router keeps
up to date. Guides are as coarse as the global-routing grid, so whether the
11 nets' wires enter the notch, or only their guides, was not measured.
Signoff's routing check found no wire outside the die.
