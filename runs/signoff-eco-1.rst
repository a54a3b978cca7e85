signoff-eco-1
=============

``signoff run signoff/lpcb_eco.toml -j 12`` on the ECO database of
``route-eco-3`` (commit 2c3f07c), with the same locked limits as the frozen
version. The first attempt stopped at once because build/eco/src/design.json
had not been written (``make eco-source`` writes it, and ``make signoff`` now
calls it before the ECO build).

::

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  slack        39 of 42 items passed
           fail setup/func/SS: -0.089763 ns (at least 0), u_merge.desc_rd_ptr[1]$_SDFFE_PN0P_/QN to u_merge.first_half_partial$_DFFE_PP_/D; 6 of 28708 endpoints miss, by 0.3083 ns in all
           fail hold/func/FF: -0.009509 ns (at least 0), u_merge.g_drain_entry[55].entry[0]$_DFF_P_/QN to u_axi_master.u_aw.skid_valid$_SDFF_PN0_/SI; 3 of 28706 endpoints miss, by 0.0194 ns in all
   FAIL  electrical   3 of 13 items passed
           fail slew/func/SS: 43 pins over; worst u_line_buffer.g_data[2].u_ram.wr_data[13]$_DFF_P_/SI 0.4152 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst _76936_/Y 27.67 fF (at most 23.04)
   FAIL  frozen       3 of 5 items passed
           fail placement: 2 changes: spare_line_buffer_dffhqnx1_0 (removed), spare_line_buffer_dffhqnx1_1 (removed)
           fail listed: 1 frozen.except names that match no change: FILLER*

The two spare flops stay in place and take the names of the new registers
(``cmd_landed``, ``u_merge.first_half_partial``), which the check counts as
removed. The configuration was corrected to list them, and fill turned out
not to need an entry. ``--only frozen`` then passed:

::

   PASS  frozen       5 of 5 items passed
           note: placement: frozen.except allows 19 changes
   figures: cells_added 50, cells_removed 19, cells_resized 0, cells_moved 0, nets_rerouted 209

The setup miss is on the ECO's own logic. The stage repairs the edit only
before routing, when its new nets have no parasitics, and nothing is
repaired after the second extraction. The slew and hold misses are mostly
the frozen version's, and one ECO gate drives 27.7 fF against 23.0 fF.
signoff/pending lists them under ``lpcb_eco``. The full run ended SIGNOFF FAIL, 22 checks passing (equiv, LVS, gatesim,
power, sdc and goals among them). Besides the misses above, the router's
checker found 18 corner-spacing markers on M2 and 60 on M3 around the credit
group, between rerouted nets and held ones, and the DRC deck 14 of M3.S.6 in
the windows it ran. The windowed routing saw 0 violations, so the splice of
the new wires back into the full layout is where they arise, and the ECO's
routing is not clean. Clocks and ir fail as in the frozen version, and record
errs because runs/signoff.csv has no ``lpcb_eco`` row.

::

   fail rules/Corner_Spacing/M3: 60 in .../routing/violations.txt: _00215_ and net8478 at 63.495 60.845 um, ...
   fail rule/M3.S.6: 14 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (76.92, 60.84) in lpcb, ...
   SIGNOFF FAIL lpcb_eco (not signed off): 22 passed; failed: frozen, routing, ir, drc, slack, clocks, electrical, record

``make own-checks
OWN_VERSION=eco`` was not run. ``make views VIEWS_VERSION=eco`` wrote and
read back every view.
