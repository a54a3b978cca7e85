Sign-off run on the first pass's layout
=======================================

The layout of ``route-3`` (flow of commit 4ffb445, netlist of commit e4022ff)
was judged with ``signoff run signoff/lpcb.toml --only
layout,decks,timing,logic -j 3`` from a separate checkout of commit f71fe7b
whose build folder pointed at that pass, and the routing check alone was run
again on the detailed-routing database with ``-D stage=droute``. The netlist
predates commit 227b23a, so the rtl item below was expected to fail. No
verdict of this run counts for sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - result on the final database
     - cause
   * - routing
     - 32,350 markers (Min_Area 25,019, Corner_Spacing 7,310)
     - the repair stage extracted parasitics and then wrote its database,
       which drops the router's patches; on the detailed-routing database
       the same check passed every rule
   * - drc
     - V1.M2.EN.2 20,938, M3.S.6 1,245, M2.S.6 140 and three more rules;
       gds/wires 18 shapes missing
     - the same lost patches
   * - slack
     - setup -88.5 ps (519 endpoints), hold -39.3 ps at FF (390 endpoints),
       in both modes
     - the merge decision's long wires, and hold into the line buffers'
       write-mask pins
   * - electrical
     - slew up to 7.2 ns at 370 pins, 4 hold cells over their capacitance
     - one tie cell drove the write masks of every macro
   * - clocks
     - clock slew 113.6 ps at TT (at most 60) at 25 pins, port skew
       61.1 ps against 58.8 ps at 3 of 1,561 port registers
     - not yet diagnosed
   * - ir
     - VDD 4.20%, VSS 7.63% (at most 3%), worst at the line buffers' corner
     - see below
   * - rtl
     - 10 of 13,725 registers differ
     - netlist older than commit 227b23a

The power check gave 132.1 mW, of which 109.9 mW are the 17 macros: each is
taken at its Liberty's internal power at the workload (about 4.6 mW, from the
model's energy per clock edge) plus the [power.macro_mw] figure, which
signoff adds to it. The requirements take each 64x64 macro at 1.5 mW and each
128x64 macro at 2.5 mW, 29.5 mW in all. The project's own drop analysis
(``flow/check_ir.tcl``) takes the macros at those figures and the logic at the
sign-off workload's 22.2 mW, with the kit's resistances, and on this layout
read VDD 2.04% and VSS 2.86%.

Scaling the M8 and M9 straps of this layout in a copy of the database and
running the same drop analysis as signoff gave:

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - VSS drop
   * - 1.6 um (this layout)
     - 53.4 mV
   * - 3.2 um
     - 35.0 mV
   * - 4.0 um
     - 30.6 mV
   * - 3.2 um, M7 doubled
     - 32.4 mV
   * - 3.2 um, M5 and M6 doubled
     - 32.0 mV

M8 and M9 allow at most 2 um, and a second strap of each rail in the same
10 um was dropped by the grid generator, so the next pass has 2 um straps.
