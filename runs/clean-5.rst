clean-5
=======

One ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
b6d6798, run as a new user would: an empty build folder, an empty HOME, the
Makefile's default thread counts (``FLOW_THREADS=12``, ``ECO_FLOW_THREADS=8``,
``SIGNOFF_JOBS=4``), started as one invocation at 20:17:47. Trials of 2 and 3
threads (placement, tree and global routing stages run twice, runs
``repeat-1``; a repair-round trial without its router) ran beside it up to
detailed routing and during it; no second detailed router ran beside it at any
time. Frozen flow: ``route-16``, sign-off ``signoff-14``; ECO flow:
``route-eco-10``, sign-off ``signoff-eco-10``.

Stage times (minutes, from the stage databases' times): synthesis 0.8,
floorplan 1.2, global placement 8.2, detailed placement 4.2, tree 8.1, global
routing 15.7, detailed routing 85.5, then four rounds (below) and the final
stage 2.6; the final database was written at 23:48:52, 3 h 31 min after the
start (``clean-4``: 3 h 14 min, with nothing beside it). The frozen sign-off
run took 27 minutes on 4 jobs; both branches ended at 01:42:08, 5 h 24 min
after the start, and ``make signoff`` exited with status 0.

Synthesis, floorplan and global placement wrote the same databases as
``clean-4`` (same checksums); detailed placement did not (run ``repeat-1``), so
this layout is not ``clean-4``'s from there on.

Rounds
------

Readings of each round's log on the extracted parasitics of the layout it
started from, and after its rerouting. The flow's setup figures include the
scan-enable pins, which the flow's constraints time at the functional clock
and sign-off does not (below).

.. list-table::
   :header-rows: 1

   * - round
     - edits
     - after rerouting: setup at SS, hold at FF
   * - before round 1 (detailed routing)
     -
     - -24.4 ps (14 endpoints), -3.4 ps (1 endpoint); 7 slew pins at SS
   * - 1
     - 3 clock-slew buffers, 5 slow drivers sized, 139 delay cells, 75 SLVT swaps; 457 nets rerouted (447 without wires before routing)
     - -1.2 ps (8 endpoints), -6.2 ps (6 endpoints)
   * - 2
     - 27 delay cells (11 cells sped up for them), no SLVT swap; 80 nets rerouted
     - -0.4 ps (4 endpoints), +5.7 ps
   * - 3
     - 16 cells sped up for hold cells, no SLVT swap; 47 nets rerouted
     - -1.3 ps (9 endpoints), +5.7 ps
   * - 4
     - 1 delay cell, 10 cells sped up; 35 nets rerouted
     - -1.3 ps (9 endpoints), +7.2 ps

From round 2 on, each round found 41 or 42 cells on failing setup paths and
swapped none: every failing endpoint of the flow's reading was a scan-enable
pin (``u_axi_master.u_w.skid_data[*]`` /SE, through 39 buffers from the
``scan_en`` input), whose buffers were all SLVT already. The final stage
swapped 30 cells within 8 ps of setup to SLVT and read setup -1.4 ps at SS
(10 endpoints, all scan-enable pins) and hold +7.2 ps at FF: 65,317 cells,
10,464 um2, 59.3% of the L, SLVT 2.5%. Its layout picture is
``runs/route-16.png``.

Sign-off of the frozen branch (``signoff-14``)
----------------------------------------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 496 s
   PASS  electrical   13 of 13 items passed, 494 s
   OPEN  power        0 of 1 items passed, 516 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 516 s
   SIGNOFF OPEN lpcb (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes but power and ir, which stay on their tool rows
(``power-lock-1`` to ``power-lock-5``).

.. list-table::
   :header-rows: 1

   * - item
     - signoff-14 (``route-16``)
   * - setup at SS, TT, FF (func)
     - **+12.0 ps** (``u_merge.stage_slot[1]`` to ``dr_aw_addr[27]``), +171.4, +244.0 ps
   * - setup at SS (shift)
     - +420.6 ps
   * - hold at SS, TT, FF (func and shift)
     - +18.6, +16.9, **+7.2 ps** (``u_ingress.mem_high_mask[11]`` to ``dr_aw_addr[11]``)
   * - slew, capacitance
     - no pin over at any corner
   * - port skew at SS, ``clk`` (limit 58.8 ps); clock slew at TT (limit 60 ps)
     - 52.4 ps; 53.3 ps
   * - routing, DRC, LVS, parasitics
     - pass; 0 router violations
   * - cells, cell area
     - 65,317; 10,464 um2

Worst setup path at SS (func). The capture register sits behind the
``u_merge.aw_clk`` gate, whose branch reaches it at 366 ps after the edge,
while the launch register hangs on the tree's latest leaf at 453 ps: 87 ps of
the clock's 90.4 ps spread lies on this path.

.. code-block:: text

   Startpoint: u_merge.stage_slot[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: dr_aw_addr[27]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     0.4534 ^ u_merge.stage_slot[1]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L), after clkbuf_leaf_22_clk_regs
     ... 29 cells, 5 of them SLVT ...
     1.4751 v dr_aw_addr[27]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
     1.5419 ^ dr_aw_addr[27]$_DFF_P_/CLK, after u_merge.u_aw_gate.u_icg and clkbuf_2_2__f_u_merge.aw_clk
     -35.0 ps uncertainty, -19.8 ps setup time: 1.4871 required
     0.0120   slack (MET)

Worst hold path at FF (func), into the same register bank; the capture clock
arrives 67 ps after the launch clock here:

.. code-block:: text

   Startpoint: u_ingress.mem_high_mask[11]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: dr_aw_addr[11]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     0.2223 ^ u_ingress.mem_high_mask[11]$_SDFF_PP0_/CLK
     0.2541 v .../QN, _57144_ (INVx1), _71256_ (AOI21x1), place6353 (BUFx6f),
              hold_eco_1_11117520 and hold_eco_1_317551 (HB1xp67)
     0.3093 v dr_aw_addr[11]$_DFF_P_/D
     0.2886 ^ dr_aw_addr[11]$_DFF_P_/CLK, +8.0 ps uncertainty, +5.6 ps hold time: 0.3021 required
     0.0072   slack (MET)

ECO branch (``route-eco-10``, ``signoff-eco-10``)
-------------------------------------------------

The functional ECO on ``route-16``: the edit reuses 49 spares, adds 46 cells
and removes 17; its first round resized 19 cells and rerouted 186 nets on the
whole die, its second added 10 delay cells and rerouted 48. After routing the
flow read the changed registers at +42.9 ps of setup at SS
(``u_credit.cmd_initial[3]``) and +36.7 ps of hold; its final stage found no
cell to swap, and read -1.8 ps of setup at SS on scan-enable pins only and hold
+10.0 ps at FF: 65,360 cells, 10,468 um2.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 118 s
   PASS  slack        42 of 42 items passed, 380 s
   PASS  electrical   13 of 13 items passed, 378 s
   OPEN  power        0 of 1 items passed, 1053 s
   OPEN  ir           0 of 1 items passed, 1053 s
   SIGNOFF OPEN lpcb_eco (not signed off): 27 passed; open: power, ir; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - signoff-eco-10 (``route-eco-10``)
   * - setup at SS, TT, FF (func)
     - **+10.6 ps** (``u_ingress.dat_rd_ptr[0]`` to ``mmio_req_wdata[12]``), +168.6, +243.8 ps
   * - hold at SS, TT, FF
     - +18.3, +16.9, **+10.0 ps** (``u_merge.g_outstanding[38].entry[5]`` to ``u_merge.g_outstanding[74].entry[7]``)
   * - changed credit registers, setup at SS
     - +42.9 ps (``u_credit.cmd_initial[3]``) to +93.1 ps
   * - slew, capacitance
     - no pin over at any corner
   * - port skew at SS, ``clk``; clock slew at TT
     - 53.2 ps (limit 58.8); 53.4 ps (limit 60)
   * - frozen layout, routing, DRC, LVS
     - pass
   * - cells, cell area
     - 65,360; 10,468 um2

Own checks and views
--------------------

``make own-checks`` passed on both final databases, and ``make views`` wrote
and read back both versions' views.

.. list-table::
   :header-rows: 1

   * - check
     - frozen (``route-16``)
     - ECO (``route-eco-10``)
   * - check-ir, required macro power (29.5 mW), VDD and VSS
     - 1.24%, 1.44%
     - 1.24%, 1.44%
   * - check-ir, Liberty macro power (80.5 mW), VDD and VSS
     - 1.91%, 2.97% (at ``clkbuf_macro_5_1``, 9.07, 178.2 um)
     - 1.91%, 2.97%
   * - check-layout: ``clk`` spread at SS and FF, latest arrival
     - 90.4, 65.7 ps; 449.9 ps
     - 91.5, 66.6 ps; 451.2 ps
   * - check-layout: register-file clock pins at TT, SS, FF
     - 20.4 to 23.4, 28.4 to 31.3, 16.4 to 19.4 ps
     - the same
   * - check-layout: SLVT share
     - 2.52% (1,644 of 65,317)
     - 2.55% (1,666 of 65,360)
   * - scan-shift; four-state
     - every chain at its length (946 cycles); 0 unknown in 26,712 samples
     - the same
   * - correlate: flow against sign-off, worst slack per group
     - every group within 0.01 ps
     - every group within 0.01 ps

Correlation, frozen version (``make correlate`` on ``route-16``, the database
that ``signoff-14`` timed; ps):

.. code-block:: text

   group      check         flow   signoff    diff
   TL         setup SS     38.98     38.98   +0.00
   TL         hold FF      15.71     15.71   -0.00
   AXI4       setup SS     30.99     30.99   -0.00
   AXI4       hold FF      11.44     11.44   +0.00
   AHB        setup SS   1014.88   1014.88   -0.00
   AHB        hold FF      13.49     13.49   -0.00
   reg_clk    setup SS     12.05     12.05   +0.00
   reg_clk    hold FF       7.22      7.22   +0.00
   reg_hclk   setup SS   2090.93   2090.92   +0.00
   reg_hclk   hold FF      12.94     12.94   +0.00
   crossing   setup SS    498.28    498.28   -0.00
   macro      setup SS     28.42     28.42   -0.00
   macro      hold FF      10.85     10.85   +0.00
   clock_gate setup SS     98.08     98.08   +0.00
   clock_gate hold FF      75.05     75.05   +0.00
   scan       setup SS    497.84    497.84   -0.00
   scan       hold FF      13.59     13.59   +0.00
   held       setup SS     -1.42   1146.34       -   (flow: u_axi_master.u_w.skid_data[50]/SE)
   held       hold FF      18.11         -       -

The held group is the scan-enable pins: the flow's constraints leave
``scan_en`` free and time it at the functional clock, while sign-off holds it
in the functional mode and times it in shift. Every failing endpoint of the
flow's own readings from the second round on is in this group; the rounds
spend no change on it once its buffers are SLVT, and the final stage's swaps
count it within their 8 ps.

The ECO credit register, traced
-------------------------------

In ``clean-4`` the flow read ``u_credit.cmd_initial[3]`` at +1.1 ps after the
ECO's second routing, where ``signoff-eco-9`` read +84.9 ps. The flow's own
timing (flow/lib.tcl's libraries and constraints, extracted parasitics read
before the constraints) was run on ``clean-4``'s two ECO databases: on the
second round's rerouted database it reads +1.1 ps, through
``u_ingress.cmd_rd_ptr[1]`` and three LVT BUFx2 with 102 to 137 ps of slew; on
the final database it reads +84.9 ps, through ``u_ingress.in_entry[94]``, as
sign-off does. The final stage had swapped 15 cells within 8 ps of setup to
SLVT, 9 of them on the first path (``place10575``, ``place10566``,
``place8656``, ``place8655``, ``place7535`` and four gates). So the two readings are of two
databases, not a difference between the flow and sign-off. In ``clean-5`` the
flow read +42.9 ps there after routing and sign-off reads +42.9 ps.
