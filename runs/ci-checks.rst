Checks of the CI flow seen to fail
==================================

Each check that the flow and ``flow/check_floorplan.tcl`` make for CI was run
once on a deliberately broken input, in a scratch build folder, before the
flow was used on the design. The broken inputs were made by hand or by small
scripts that were not kept.

.. list-table::
   :header-rows: 1

   * - check
     - broken input
     - what the flow printed
   * - constraint that matches nothing
     - a port ``rst_x`` added to the flow's SDC
     - ``FLOW ERROR ... 2 constraint warnings``
   * - unconstrained endpoint
     - the TL output delays removed
     - 285 unconstrained endpoints, ``check_setup`` fails the stage
   * - illegal macro
     - a macro turned to R90
     - ``FLOW ERROR: 3 illegal macro placements``
   * - unconnected supply
     - one cell's VDD pin disconnected
     - ``FLOW ERROR: 1 unconnected supply pins``
   * - floorplan check, macro orientation
     - the byte-valid macro turned to R90 in a copy of the floorplan database
     - ``FAIL macro orientation R0 or MY``, exit status 1

The layout checks of ``flow/check_layout.tcl`` (``make check-layout``) were
seen to fail in the same way on the clock-tree database of the frozen RTL,
with placement parasitics, where they pass at both corners without
overrides:

.. list-table::
   :header-rows: 1

   * - check
     - broken input
     - what the check printed
   * - SLVT share
     - ``CHECK_SLVT_CEILING=0.01``
     - ``FAIL  SLVT share: 1049 of 68979 cells, 1.52%``, exit status 2
   * - clock spread
     - ``CHECK_SPREAD_LIMIT_PS=50``
     - ``FAIL  clock clk at slow ... spread 99.7 ps over the limit of 50 ps``
   * - clock tree built
     - the placed database, which has no tree
     - ``2969 clock pins hang on the clk port net, so no clock tree is built``
   * - inputs
     - no final database, no corner, a corrupt SPEF
     - ``FAIL  inputs``, ``FAIL  parasitics ... [ERROR STA-1670]``

On a database whose chains are not stitched yet, ``check_floorplan.tcl``
reports the chain item as not applicable and says so; the placed database has
its chains stitched by location, and every item passes there.

The testbench's checks were seen to fail on planted faults in copies of the
RTL (a wrong MMIO WSTRB, reads not waiting for earlier writes, MMIO not acting
as a fence, W beats read before the data landed, a doubled ageing tick, an
AHB transfer dropped in the reset window, the fail-code order, an empty
``write_mem.be`` taking a line, an outstanding-write entry that never loads).
The mutant check of ``signoff`` does the same on a drawn set in every CI run.

The IR drop check (``make check-ir``, ``flow/check_ir.tcl``) was run on the
first pass's final database with the sign-off run's workload power
(``signoff-0``). It passed there (VDD 2.04%, VSS 2.86%) and failed on two bad
inputs:

.. list-table::
   :header-rows: 1

   * - broken input
     - what the check printed
   * - ``IR_LIMIT_PCT=2.0``
     - ``check_ir: FAIL worst drop 2.86% over 2.0%``, make exit status 2
   * - ``IR_POWER=/nonexistent.tsv``
     - ``check_ir: FAIL POWER_TSV is not given or missing``

A first version read the Liberty files before the drop analysis, which then
took instance power of its own and read 2.5 V of drop on a 0.7 V rail; the
check reads no Liberty now.

The notch item of ``flow/check_layout.tcl`` reads the cells, block pins,
special wires and every path point and via of the routed wires from the
database. It passes on the final database of ``route-4`` (79,194 routed nets
and 3,003,939 shapes). The item's own code, run alone in a session on the
same database, failed on two bad inputs:

.. list-table::
   :header-rows: 1

   * - broken input
     - what the check printed
   * - a copy of that database with one M3 wire of a new net drawn at
       (120, 150) um, inside the notch
     - ``FAIL  notch kept empty``, ``planted_notch_wire: wire on M3 at (120000, 150000)``
   * - ``CHECK_NOTCH_SHIFT=0.5``, the notch taken 0.5 um larger to the south
       and west
     - ``FAIL  notch kept empty``, with the TL pins on both inner edges listed
