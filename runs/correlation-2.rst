correlation-2
=============

``make correlate`` (``flow/correlate.tcl``, 94 s on 4 threads) on ``route-10``'s
final database against ``signoff-8``'s timing of it, once with the constraints
of ``route-10`` and then with those of commit 29be64a, which changed only how
the flow names the port budgets' reference register. The database was not
rebuilt for this reading.

Cause
-----

Sign-off times one corner a session. At each corner it counts both budgets of
every port from the register nearest the mean clock arrival at that corner. The
flow's session loads the slow and the fast corner together, and
``at_mean_arrival`` then names the register nearest the mean over both corners.
On ``route-10`` that was ``u_ingress.cmd_slot[895]``. Its mean arrival at SS is
within 0.01 ps of sign-off's SS pick (``u_merge.line_full[43]``), but its late
arrival is 3.74 ps later and its early arrival earlier, so input setup read
3.74 ps worse in the flow and scan outputs 3.75 ps better.

Naming sign-off's slow-corner pick alone for both budgets made every setup
group agree to 0.00 ps, and read input hold at FF 4.01 ps worse, since
sign-off's FF pick is another register (``u_ingress.dat_in_flit[41]``). Naming
the slow pick for the late budgets and the fast pick for the early ones does not
work: the timer keeps one reference pin per port, and the second
``set_input_delay`` moved the late budgets to the fast pick too (setup 6.49 ps
apart).

Change
------

``constraints/flow.sdc`` counts every budget from the register nearest the
mean at the slow corner, and then sets each early budget, which
``constraints/func.sdc`` gives as 0, to the arrival of sign-off's fast-corner
pick against that register at the fast corner: the early arrival for inputs,
whose hold launch takes it, and the late arrival, negated, for outputs, whose
hold capture takes it. On ``route-10`` these were +4.01 ps on inputs and
-4.64 ps on outputs for ``clk``, and 0 for ``hclk``, whose two picks are the
same register. ``constraints/func.sdc`` takes the flow's register through a
switch that only ``constraints/flow.sdc`` sets; sign-off's sessions and the
hand-off constraints are unchanged: ``views/constraints.tcl`` drops the
switch, and its ``func.sdc`` for ``route-10``, written again with the new
constraints, is the same as the one written by ``route-10``'s ``make
signoff``.

Result
------

.. code-block:: text

   group      check         flow   signoff    diff  flow endpoint | sign-off endpoint
   TL         setup SS     14.63     14.63   +0.00  u_ingress.in_entry[140]$_DFF_P_/D | u_ingress.in_entry[140]$_DFF_P_/D
   TL         hold FF      16.72     16.72   -0.00  u_ingress.in_entry[29]$_DFF_P_/D | u_ingress.in_entry[29]$_DFF_P_/D
   AXI4       setup SS     40.37     40.37   +0.00  u_axi_master.u_w.u_out_gate.u_icg/ENA | u_axi_master.u_w.u_out_gate.u_icg/ENA
   AXI4       hold FF      12.08     12.08   -0.00  u_axi_master.b_id_q[4]$_DFF_P_/D | u_axi_master.b_id_q[4]$_DFF_P_/D
   AHB        setup SS   1014.49   1014.49   +0.00  u_ahb.u_address_gate.u_icg/ENA | u_ahb.u_address_gate.u_icg/ENA
   AHB        hold FF      14.52     14.52   -0.00  u_ahb.transfer_error$_DFF_P_/D | u_ahb.transfer_error$_DFF_P_/D
   reg_clk    setup SS      8.29      8.29   -0.00  dr_aw_addr[44]$_DFF_P_/D | dr_aw_addr[44]$_DFF_P_/D
   reg_clk    hold FF       1.14      1.14   +0.00  dr_aw_addr[11]$_DFF_P_/D | dr_aw_addr[11]$_DFF_P_/D
   reg_hclk   setup SS   2086.13   2086.13   +0.00  ahb_hrdata[23]$_SDFF_PN0_/D | ahb_hrdata[23]$_SDFF_PN0_/D
   reg_hclk   hold FF      11.16     11.16   +0.00  req_wdata[0]$_DFF_P_/SI | req_wdata[0]$_DFF_P_/SI
   crossing   setup SS    519.54    519.54   -0.00  ack_rdata[4]$_SDFF_PN0_/D | ack_rdata[4]$_SDFF_PN0_/D
   macro      setup SS     18.73     18.73   +0.00  u_cmd_queue.u_ram_low.u_macro/wdata_in[23] | u_cmd_queue.u_ram_low.u_macro/wdata_in[23]
   macro      hold FF      11.05     11.05   +0.00  u_line_buffer.g_data[7].u_ram.u_macro/raddr_in[5] | u_line_buffer.g_data[7].u_ram.u_macro/raddr_in[5]
   clock_gate setup SS    107.70    107.70   +0.00  u_cmd_queue.u_next_gate.u_icg/ENA | u_cmd_queue.u_next_gate.u_icg/ENA
   clock_gate hold FF      75.28     75.28   +0.00  u_csr.u_fail_gate.u_icg/ENA | u_csr.u_fail_gate.u_icg/ENA
   scan       setup SS    493.07    493.07   +0.00  scan_out[6] | scan_out[6]
   scan       hold FF      17.14     17.14   +0.00  u_axi_master.u_ar.skid_data[8]$_DFF_P_/SI | u_axi_master.u_ar.skid_data[8]$_DFF_P_/SI
   held       setup SS     13.29   1146.15       -  u_axi_master.u_w.skid_data[50]$_DFF_P_/SE | _76325_/A
   held       hold FF      16.05         -       -  u_axi_master.beat_error[12]$_SDFFE_PN0P_/SE | -

   clock  reading        reference register                                    slow/SS ps  fast/FF ps
   clk    flow           u_ingress.cmd_slot[895]$_DFF_P_/CLK                       397.80      240.84
   clk    flow           u_merge.line_full[43]$_SDFF_PN0_/CLK                      397.79      236.48
   hclk   flow           ahb_hrdata[26]$_SDFF_PN0_/CLK                             159.35       93.05
   clk    sign-off SS    u_merge.line_full[43]$_SDFF_PN0_/CLK                      397.79
   hclk   sign-off SS    ahb_hrdata[26]$_SDFF_PN0_/CLK                             159.35
   clk    sign-off FF    u_ingress.dat_in_flit[41]$_DFF_P_/CLK                                 240.81
   hclk   sign-off FF    ahb_hrdata[26]$_SDFF_PN0_/CLK                                          93.05

Every compared group agrees to 0.00 ps, where the TL and AXI4 setup groups
were 3.74 ps apart with ``route-10``'s constraints. The ``held`` group, paths
from ``scan_en``, ``test_mode`` and the resets, is not compared, since
sign-off's functional mode holds those pins and the flow leaves them free. The
reference table lists every register the flow's constraints named while they
were read. ``u_ingress.cmd_slot[895]`` stands in it because
``at_mean_arrival`` in ``func.sdc`` named it before the switch replaced it; it
was not used, and the committed constraints clear that entry.
