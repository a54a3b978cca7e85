Global routing at RTL freeze, two trees
=======================================

Two builds reached global routing from the frozen outline. The first
(``clock-tree-2``) had its clock tree built with ``-balance_levels`` on the
RTL of commit 1cec849. The second, in a separate build folder from the same
commit, added the drain FIFO staging register of the merge unit, built the
tree without ``-balance_levels`` and barred SLVT flops and clock gates. Both
were stopped during hold repair, for the reason given below.

First route
-----------

Both routes converged without overflow. Timing on the routed estimate before
repair:

.. list-table::
   :header-rows: 1

   * - figure
     - tree with ``-balance_levels``
     - tree without, drain staging
   * - setup WNS, slow
     - -226.1 ps
     - -216.2 ps
   * - setup TNS, slow
     - -177.1 ns
     - -128.0 ns
   * - hold WNS (TNS), fast
     - -85.4 ps (-6.8 ns)
     - -42.7 ps (-8.9 ns)
   * - hold endpoints failing
     - 1,173
     - 1,420
   * - setup WNS after setup repair
     - +0.07 ps
     - +0.12 ps

With ``-balance_levels`` the worst path ran into the drain FIFO entries:

.. code-block:: text

    Startpoint: u_ingress.in_entry[87]$_DFF_P_
    Endpoint: u_merge.drain_entry[345]$_DFF_P_
     7    7.7   27.3  144.0  523.6 ^ clkbuf_leaf_96_clk_regs/Y (BUFx12_ASAP7_75t_L)
     1   33.0  321.8  102.4  965.5 v _60814_/Y (NOR2x1_ASAP7_75t_L)
     1    1.3   94.5  163.1 1128.6 ^ _60819_/Y (NAND2x1_ASAP7_75t_L)
                            1677.0   data arrival time
     1    1.9   26.7   24.8 1464.1 ^ u_merge.g_drain_entry[6].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
                            -226.1   slack (VIOLATED)

The launch register is clocked at 524 ps, behind three delay buffers that
the tree builder put at the root of the register tree, and the capture
register at 341 ps behind its clock gate, so 183 ps of the miss is skew. The
branch net above the launch leaf spans 100 um with eight loads. The rest is a
compare output that drives 33 fF. The staging register takes the 64 drain
entries off the decision path (they are written one cycle later and read
through a bypass), after which the worst endpoint is a line state register
(``u_merge.line_open[6]``, -216 ps). The skew is the larger part, and the
tree without ``-balance_levels`` halved the hold miss, so that tree was kept.

Hold repair
-----------

Hold repair at this stage did not finish in either build. Under incremental
global routing, ``repair_timing -hold`` legalized the design after each few
moves and added 52 delay cells in 40 minutes. Outside incremental routing it
was no faster: each new net was routed on its own as it was made
(``GlobalRouter::updateDirtyRoutes`` under ``RepairHold::makeHoldDelay``,
seen in a stack trace of the running process). Both were stopped.

The stage now repairs hold in rounds of its own: the failing loads of each
net, at both corners, are put behind one delay cell sized to the miss, and
the routes of all new nets are estimated once per round. A load with less
than 60 ps of setup slack is left alone and counted. The same procedure with
placement parasitics inserted 6,914 cells in two rounds in a few minutes.
