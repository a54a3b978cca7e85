clean-2
=======

One ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
29be64a, with an empty build folder inside the clone, an empty HOME and the
Makefile's default thread counts (``FLOW_THREADS=12``, ``SIGNOFF_JOBS=4``,
``ECO_FLOW_THREADS=8``), on this 15-core machine with 47 GB. It started at
02:52 and reached the final database at 05:53. Its flow is recorded as
``route-11``, the frozen branch's sign-off as ``signoff-9``, and the ECO
branch as ``route-eco-8`` and ``signoff-eco-8``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis, floorplan
     - 1.3, 1.2
   * - global placement, detailed placement
     - 7.9, 3.9
   * - clock tree and hold repair
     - 7.1
   * - global routing
     - 14.2
   * - detailed routing
     - 82.2
   * - round 1: repair, rerouting
     - 4.6, 21.0
   * - round 2: repair, rerouting
     - 3.8, 17.1
   * - rounds 3 and 4: repair, rerouting (no net touched, router skipped)
     - 3.2, 3.4; 3.3, 3.5
   * - final
     - 3.3
   * - in all, to the final database
     - 180.7

Flow (``route-11``)
-------------------

65,478 cells, 10,471.7 um2 of cells, 59.3% of the L. Global routing ended with
no overflow; detailed routing and every rerouting ended with 0 violations.
The tree stage gave the register-file pins 29.5 to 31.8 ps of edge at SS and
moved one leaf, ``clkbuf_leaf_38_clk_regs``, from 71.2 to 26.0 um off its
net, as in ``route-10``; its new feed became a BUFx16f. The final stage reads setup +6.7 ps at SS (a scan-enable path, which
the flow leaves free), +9.2 ps on functional paths, and hold -4.4 ps at FF.
The layout picture is ``runs/route-11.png``.

Frozen branch (``signoff-9``)
-----------------------------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 448 s
           fail slew/func/SS: 2 pins over; worst place8546/A 0.336 ns (at most 0.32), place8544/A 0.3237 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed, 450 s
           fail hold/func/FF: -0.004421 ns (at least 0), u_ingress.mem_high_mask[11]$_SDFF_PP0_/QN to dr_aw_addr[11]$_DFF_P_/D; 2 of 28704 endpoints miss, by 0.005832 ns in all
   OPEN  power        0 of 1 items passed, 1042 s
   OPEN  ir           0 of 1 items passed, 1042 s

The verdict is SIGNOFF FAIL: 25 checks pass, slack and electrical fail, and
power and ir stay open on their tool rows (``power-lock-2``). The two misses,
their causes and the change to the rounds are in ``hold-slew-1``.

.. list-table::
   :header-rows: 1

   * - item
     - signoff-9 (``route-11``)
   * - setup at SS, TT, FF (func)
     - +9.2, +179.5, +250.5 ps
   * - hold at SS, TT, FF (func and shift)
     - +23.2, +5.2, **-4.4** ps (``dr_aw_addr[11]``; ``dr_aw_addr[30]`` at -1.4 ps)
   * - slew at SS
     - **2 pins over**: 336.0 and 323.7 ps against 320
   * - capacitance
     - no pin over; worst 18.5 fF against 23.0
   * - port skew at SS, ``clk`` (limit 58.8 ps)
     - 53.4 ps
   * - clock slew at TT (limit 60 ps)
     - 56.6 ps, 0 of 13,333 register pins over
   * - cell area, wire length
     - 10,471.7 um2, 638,538 um

Worst setup path at SS (functional), from a register behind the feed that
the tree stage sized, into the ``u_merge.aw_clk`` gated bank:

.. code-block:: text

   Startpoint: u_merge.stage_slot[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: dr_aw_addr[43]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
       13   44.4916    0.0481    0.0651    0.3993 ^ clkbuf_4_1_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
       17   16.1626    0.0287    0.0594    0.4588 ^ clkbuf_leaf_22_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0305    0.0040    0.4627 ^ u_merge.stage_slot[2]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
        2    2.3701    0.0219    0.0601    0.5228 v u_merge.stage_slot[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
       19   45.4276    0.0212    0.0644    1.1164 v wire13372/Y (BUFx24_ASAP7_75t_L)
       29   24.9009    0.0314    0.0935    1.2099 v place7182/Y (BUFx12f_ASAP7_75t_SL)
                       0.0285    0.0063    1.4793 v dr_aw_addr[43]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        5   10.2717    0.0158    0.0264    1.5398 ^ clkbuf_2_3__f_u_merge.aw_clk/Y (BUFx24_ASAP7_75t_L)
                       0.0188    0.0032    1.5430 ^ dr_aw_addr[43]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.5080   clock uncertainty
                                -0.0196    1.4884   library setup time
                                           0.0092   slack (MET)

Worst hold path at FF. The capture register sits behind a clock-slew buffer
that the first round added (BUFx4, 26 ps), and the rounds' fixed 60 ps setup
floor kept a delay cell off it:

.. code-block:: text

   Startpoint: u_ingress.mem_high_mask[11]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: dr_aw_addr[11]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
       16    9.0044    0.0105    0.0216    0.2224 ^ clkbuf_leaf_145_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0106    0.0004    0.2228 ^ u_ingress.mem_high_mask[11]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.2520    0.0192    0.0319    0.2546 v u_ingress.mem_high_mask[11]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                       0.0110    0.0022    0.2876 v dr_aw_addr[11]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
        5   11.2581    0.0094    0.0186    0.2518 ^ clkbuf_2_3__f_u_merge.aw_clk/Y (BUFx24_ASAP7_75t_L)
       11    7.7378    0.0156    0.0261    0.2780 ^ clkslew_repair_417346/Y (BUFx4_ASAP7_75t_L)
                       0.0157    0.0006    0.2786 ^ dr_aw_addr[11]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                                 0.0080    0.2866   clock uncertainty
                                 0.0055    0.2921   library hold time
                                          -0.0044   slack (VIOLATED)

Own checks on ``route-11`` (``make own-checks``)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``four-state``, ``scan-shift``
     - pass; every chain shifts at its length (881 or 882 flops on ``clk``, 88 on ``hclk``)
   * - ``check-layout``
     - pass; ``clk`` spread 89.8 ps at SS and 65.7 ps at FF, latest arrival 452.4 ps; ``hclk`` 15.1 ps; SLVT 2.58% (1,691 of 65,478)
   * - ``check-layout``, register-file clock pins
     - pass; 20.5 to 23.3 ps at TT, 28.4 to 31.1 ps at SS, 16.4 to 19.4 ps at FF
   * - ``check-ir``, required macro power
     - pass; VDD 1.32%, VSS 1.44% at ``clkbuf_macro_5_1`` (9.07, 178.2)
   * - ``check-ir``, Liberty macro power
     - pass; VDD 1.99%, VSS 2.98% at ``clkbuf_macro_5_1`` (9.07, 178.2), 0.02 points inside the limit
   * - ``correlate``
     - pass; every compared group within 0.00 ps of ``signoff-9``, hold at FF included

With the taps set back from the pins, the worst VSS point at the register
files' Liberty power moved to the pin-end tap of the north-west register file
(``u_line_buffer.g_data[0]``), which the setback put at x = 9.07 um in the top
row, the corner farthest from any VSS bump site. It passes by 0.02 points;
``route-10`` read 3.39% with the taps at the pins.

ECO branch
----------

The ECO branch built the edit and its first repair, and its first rerouting
was then stopped by the kernel's out-of-memory killer at 06:23 (the router
had 24.5 GB). A trial rerouting of ``hold-slew-1`` had been started by hand
beside it and held 24.8 GB of the 47 GB. The branch then ran its sign-off,
own checks and views on a missing database, and each failed on that. So
``clean-2`` has no ECO result; its frozen branch is unaffected. The ECO
branch's commands were then run again by hand in the same folder, from the
rerouting on, with nothing else beside them but the frozen branch's views
(``route-eco-8``, below). Two detailed routers do not fit in this machine's
memory side by side.

ECO branch, run again (``route-eco-8``, ``signoff-eco-8``)
-----------------------------------------------------------

The ECO branch's commands ran again in the same folder from 06:33: ``make
eco-source eco-final FLOW_THREADS=8`` (the source, synthesis, edit and first
repair were current and kept), then ``signoff run signoff/lpcb_eco.toml -j 4
--record`` followed by ``make own-checks OWN_VERSION=eco``, with ``make views
VIEWS_VERSION=eco`` beside them. This is not one ``make signoff`` invocation,
and the ECO figures below are not from a clean run.

The ECO reused 49 spares, added 46 cells and removed 17. Its first round
added 3 buffers ahead of the edit's loads, its second 6 delay cells, and the
final stage swapped 24 cells to SLVT: 65,518 cells. The ECO rebuild took 63
minutes from the rerouting on, the two reroutings 29 and 25 minutes. After
the second round's routing the changed registers read +26.4 ps of setup at
``u_credit.cmd_initial[3]`` and +35.9 ps of hold at SS (+11.8 ps at FF), and
the whole design hold -2.3 ps at FF with the same two slew misses as
``route-11``.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 736 s
           fail slew/func/SS: 2 pins over; worst place8546/A 0.3356 ns (at most 0.32), place8544/A 0.3236 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed, 737 s
           fail hold/func/FF: -0.002254 ns (at least 0), u_ingress.mem_high_mask[11]$_SDFF_PP0_/QN to dr_aw_addr[11]$_DFF_P_/D; 2 of 28706 endpoints miss, by 0.002694 ns in all
   OPEN  power        0 of 1 items passed, 1310 s
   OPEN  ir           0 of 1 items passed, 1310 s
   PASS  frozen       5 of 5 items passed, 190 s

``make own-checks OWN_VERSION=eco`` on ``route-eco-8``: every check passes.
four-state, scan-shift, check-layout (``clk`` spread 92.7 ps at SS and 65.7 ps
at FF, latest 455.5 ps, SLVT 2.64%), check-ir (VDD 1.32% and VSS 1.44% at the
required macro power; VDD 1.99% and VSS 2.98% at Liberty power) and correlate
(every group within 2 ps of ``signoff-eco-8``). The ECO views were written
and read back.
