signoff-8
=========

``make signoff SIGNOFF_ARGS=--record`` in the build folder of ``route-10``,
once ``make final`` had ended; every flow stage was current, so it went
straight to its two branches. This record covers the frozen branch:
``signoff run signoff/lpcb.toml -j 4 --record``, ``make own-checks`` and the
views. The build folder had no lock beside it, so lock read N/A here; CI
compares it.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 539 s
   PASS  electrical   13 of 13 items passed, 538 s
   OPEN  power        0 of 1 items passed, 678 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero [open: tool: ...]
   OPEN  ir           0 of 1 items passed, 678 s
   PASS  clocks       16 of 16 items passed, 1272 s
   PASS  routing      6 of 6 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 1517 s
   SIGNOFF OPEN lpcb (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The verdict is OPEN. Every check that ran passed, and only power and ir are
open, on their tool rows (run ``power-lock-1``).

.. list-table::
   :header-rows: 1

   * - item
     - signoff-7 (``route-9``)
     - signoff-8 (``route-10``)
   * - setup at SS, TT, FF (func)
     - +0.5, +174.4, +246.0 ps
     - +8.3, +171.8, +245.0 ps
   * - hold at SS, TT, FF (func and shift)
     - +30.3, +17.1, +5.9 ps
     - +29.2, +16.6, +1.1 ps
   * - slew and capacitance misses
     - 0 and 0
     - 0 and 0 (worst 315.9 ps against 320, 20.6 fF against 23.0)
   * - port skew at SS, ``clk`` (limit 58.8 ps)
     - 50.5 ps
     - 46.0 ps (``axi_araddr[23]`` at 443.8 ps, mean 397.8)
   * - clock slew at TT (limit 60 ps)
     - 51.0 ps
     - 54.9 ps at ``dr_aw_addr[36]``; 0 of 13,333 register pins over
   * - power, ir
     - 133.5 mW; VDD 2.07%, VSS 3.61% (register files at Liberty power plus the required figures)
     - stopped by the command on the locked zero register-file power

The flow's final stage read +8.3 ps of setup at SS and +1.1 ps of hold at FF,
the same as sign-off.

Worst setup path at SS. It launches from a register on the leaf that the
tree stage moved, behind the BUFx16f feed, and it is captured behind the
``u_merge.aw_clk`` gate, 82 ps earlier:

.. code-block:: text

   Startpoint: u_merge.stage_slot[1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: dr_aw_addr[44]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
       13   43.9366    0.0468    0.0535    0.3890 ^ clkbuf_4_1_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
       17   15.7921    0.0281    0.0589    0.4479 ^ clkbuf_leaf_22_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0291    0.0029    0.4508 ^ u_merge.stage_slot[1]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
        2    2.1640    0.0214    0.0593    0.5101 v u_merge.stage_slot[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
                       0.0888    0.0043    1.4644 ^ dr_aw_addr[44]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
       12    9.8288    0.0155    0.0288    1.5408 ^ clkbuf_2_2__f_u_merge.aw_clk/Y (BUFx24_ASAP7_75t_L)
                       0.0181    0.0030    1.5439 ^ dr_aw_addr[44]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.5089   clock uncertainty
                                -0.0362    1.4727   library setup time
                                           0.0083   slack (MET)

Worst hold path at FF, into the same register bank, whose gated clock
arrives 47 ps after its launch register's:

.. code-block:: text

   Startpoint: u_ingress.mem_high_mask[11]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: dr_aw_addr[11]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
       16    9.1456    0.0106    0.0205    0.2216 ^ clkbuf_leaf_145_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0107    0.0004    0.2220 ^ u_ingress.mem_high_mask[11]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.2084    0.0190    0.0317    0.2537 v u_ingress.mem_high_mask[11]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                       0.0105    0.0021    0.2866 v dr_aw_addr[11]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
       15   17.9095    0.0082    0.0175    0.2512 ^ clkbuf_2_3__f_u_merge.aw_clk/Y (BUFx24_ASAP7_75t_L)
                       0.0537    0.0176    0.2688 ^ dr_aw_addr[11]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                                 0.0080    0.2768   clock uncertainty
                                 0.0087    0.2854   library hold time
                                           0.0011   slack (MET)

Own checks
----------

``make own-checks`` on the final database of ``route-10``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``four-state``, ``scan-shift``
     - pass; every chain shifts at its length (881 or 882 flops on ``clk``, 88 on ``hclk``)
   * - ``check-layout`` at SS and FF
     - pass; ``clk`` spread 85.8 ps at SS and 58.4 ps at FF (``route-9``: 105.8 and 66.1 ps), latest arrival 443.8 ps, SLVT 2.31%
   * - ``check-layout``, register-file clock pins
     - pass; 19.0 to 20.1 ps at TT, 26.9 to 28.2 ps at SS, 14.9 to 16.0 ps at FF (``route-9``: up to 157.8 ps at TT, 14 of 34 pins over 60 ps)
   * - ``check-ir``, required macro power
     - pass; VDD 1.40%, VSS 1.97% at ``clkbuf_macro_11_3`` (45.36, 178.2)
   * - ``check-ir``, Liberty macro power
     - **fail**; VDD 1.92%, VSS 3.39% at ``clkbuf_macro_11_3`` (45.36, 178.2)
   * - ``correlate``
     - **fail**; TL and AXI4 setup at SS 3.74 ps below sign-off, scan outputs 3.75 ps above; every other group within 0.01 ps, hold at FF within 1.98 ps

The IR miss comes from the new register-file taps. The pin-end buffers of both
chains of ``u_line_buffer.g_data[3]`` stand at the macro's clock pins, in the
top row of the channel beside it (y = 178.2 um, 3.2 um from the die's edge).
That spot lies 48 um north of the nearest VSS bump site, and its rail segment
ends at the macro. It reads 23.7 mV, where the worst point of the Liberty
reading on ``route-9`` was the macro next to it at 20.6 mV. Keeping the tap
buffers off the top rows, or a grid that feeds that corner better, is the fix
that the next run must try.

The correlation miss is in the port budgets' reference register. The flow
picks ``u_ingress.cmd_slot[895]`` with both corners loaded, sign-off picks
``u_merge.line_full[43]`` at SS. Their mean arrivals at SS agree to 0.01 ps,
yet every input path reads 3.74 ps worse in the flow, so the two registers
differ in the arrival that the budget counts from. On ``route-9`` the picks
happened to agree within 0.77 ps (run ``correlation-1``). The flow's reading
is the pessimistic one for inputs, so the final stage's margin was not used
up. Picking the reference at the slow corner alone was tried on the same
database with ``make correlate``, by a scratch copy of the flow's constraints
that ranks the registers at the slow corner only. It picks sign-off's
register, and every setup group then agrees to 0.00 ps, but input hold at FF
reads 4.01 ps worse than sign-off, since that register arrives 4.3 ps before
sign-off's FF pick at FF (236.48 against 240.81 ps, mean of early and late).
One reference register serves both corners in the flow's session, so it must
match sign-off's slow-corner pick at SS and its fast-corner pick at FF. That
choice is not written yet, and the flow's constraints are unchanged.

The frozen views were written and read back.
