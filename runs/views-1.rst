Hand-off views of the frozen database
=====================================

``make views FLOW_THREADS=2`` wrote the views of the frozen database into
``build/views/frozen`` and read each one back. Its inputs were copies of the
final stage of the frozen layout, the database of ``route-4`` (``lpcb.odb``,
``lpcb.gds`` and ``lpcb.spef``, 78,298 placed cells). The run took 6 min 58 s
on 2 threads, and no step used more than 2.3 GB.

.. list-table::
   :header-rows: 1

   * - file
     - size
     - written by
   * - ``lpcb.gds``
     - 112 MB
     - copy of the flow's GDS
   * - ``lpcb.v``
     - 9.6 MB
     - ``write_verilog``, fill and tap cells left out, no supply pins
   * - ``lpcb_power.v``
     - 27.6 MB
     - ``write_verilog -include_pwr_gnd``, every cell
   * - ``func.sdc``, ``shift.sdc``
     - 5 kB, 4 kB
     - ``views/constraints.tcl`` from ``constraints/``
   * - ``lpcb.lef``
     - 275 kB
     - ``write_abstract_lef -bloat_occupied_layers``, obstructions clipped to the L
   * - ``lpcb_slow.lib``, ``lpcb_fast.lib``
     - 1.4 MB each
     - ``write_timing_model``, one session a corner
   * - ``lpcb_slow.spef``, ``lpcb_fast.spef``, ``lpcb_typical.spef``
     - 128 MB, one file under three names
     - copy of the flow's extraction

Read-back
---------

KLayout read the GDS, OpenROAD read the abstract with both models in a
wrapper, the netlist with supplies alone, and the netlist with the SPEF under
each mode's SDC. Every read passed (``build/views/frozen/read_back.rpt``):

.. code-block:: text

    lpcb.gds: top cell lpcb, 149 cells, database unit 0.00025 um
      bounding box 0.000 0.000 181.440 181.440 um
      notch 90.72 90.72 181.44 181.44: 0 metal and cut shapes of 28 layers
    lpcb.lef: macro lpcb, class BLOCK, size 181.44 x 181.44 um
      pins: 1789, database 1789, same order 1
      pin shapes that differ from the database: 0
      supply VDD POWER on M9, 18 shapes
      supply VSS GROUND on M9, 18 shapes
      obstructions: 26 rectangles on 13 layers (LVTN LVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9)
      notch 90.72 90.72 181.44 181.44: 0 obstructions enter it, 0 lie outside the bounding box
    lpcb_slow.lib: library lpcb_slow, cell lpcb, 1787 signal pins (31 buses), supplies VDD VSS
      arcs: 836 hold, 838 setup, 865 Reg Clk to Q, 2 min clock tree path, 2 max clock tree path
    wrapper: lpcb_wrapper links u_lpcb as lpcb, 1789 pins, 73 ports wired
      slow: clk to tl_cmd_credit 552.6 ps, tl_cmd_valid at 0 ps has 1319.3 ps setup and -189.0 ps hold slack
      fast: clk to tl_cmd_credit 321.8 ps, tl_cmd_valid at 0 ps has 1287.3 ps setup and -133.2 ps hold slack
    lpcb_power.v: module lpcb, 330099 instances (database 330099), 1789 ports
      VDD: 330099 of 330099 supply pins joined, port 1
    lpcb.v: module lpcb, 78315 instances (database 78315 without fill and taps), 1787 ports, 79264 nets
    lpcb_slow.spef, lpcb_fast.spef: 0 warnings, Found 1045 unannotated drivers. Found 0 partially unannotated drivers.
    func.sdc: 2 clocks, 0 warnings
      slow: worst setup 9.2 ps, worst hold 11.8 ps
      fast: worst setup 237.0 ps, worst hold -38.1 ps
    shift.sdc: 2 clocks, 0 warnings
      slow: worst setup 412.6 ps, worst hold 25.4 ps
      fast: worst setup 723.2 ps, worst hold -1.3 ps

The fast model has as many arcs as the slow one. The two cells of the GDS
that are empty are the register-file masters. The netlist timed under
``func.sdc`` gives the flow's own final figures, setup +9.2 ps at SS and hold
-38.1 ps at FF, which are also those of ``signoff-1``. The hold miss belongs
to the frozen database and is not a fault of the views. The wrapper's hold
slack at an input delay of 0 ps is negative because the wrapper's clock
reaches the block's port with no tree in front of it, while the block's
registers are clocked through its own tree (298.6 ps minimum insertion at
SS).

The SPEF leaves 1,045 drivers unannotated: 975 outputs of the tree builder's
dummy clock loads (``clkloadN/Y``), 59 unused read-data outputs of tag-table
and command-queue macros, and 11 input ports that nothing reads. None of them
has a load or a wire.

The hand-off SDC names the register clock pin nearest each clock's mean
arrival at both corners, for example in ``func.sdc``:

.. code-block:: text

    # clk mean arrival 388.8 ps slow, 236.7 ps fast, reference pin within 0.04 ps of it
    set on_clk [list -clock clk -reference_pin [get_pins {u_rsp_sched.event_entry[0][4]$_DFF_P_/CLK}]]

Timing models
-------------

Two traps in the model writer were measured on this database, each in a
session that changed only that one thing. With ``set_driving_cell`` left in
the SDC, the BUFx2 that drives every input, the clock ports among them, went
into the insertion and into every arc. At SS and the smallest load,
clock-to-output grew by 51 ps on average (29 to 55 ps), the setup arcs fell
by 42 ps and the hold arcs grew by 47 ps. With both corners loaded,
``write_timing_model -scene fast`` wrote the slow corner's clock-to-output
and nominal voltage (0.63 V) into the fast model, while its setup and hold
arcs were right. The views are therefore written from ``func.sdc`` without
the driver, in one session a corner.

.. list-table::
   :header-rows: 1

   * - figure
     - model as delivered
     - with the input driver
     - fast, both corners loaded
   * - ``clk`` to ``tl_cmd_credit`` at 1.44 fF, SS
     - 555.2 ps
     - 610.0 ps
     -
   * - ``clk`` insertion, maximum, SS
     - 450.4 ps
     - 505.2 ps
     -
   * - ``tl_cmd_valid`` setup and hold, SS
     - -159.6 ps, 189.0 ps
     - -204.9 ps, 238.8 ps
     -
   * - ``clk`` to ``tl_cmd_credit`` at 1.44 fF, FF
     - 321.6 ps
     -
     - 553.8 ps

The model writer also lists ``VDD`` and ``VSS`` as signal inputs of no
capacitance. ``views/model.tcl`` turns them into pg pins with voltage maps,
as the kit's libraries have them.

The models carry no derate. A slow model written from ``func.sdc`` without
its ``set_timing_derate`` lines had the same tables to the last digit
(clock-to-output 555.19122 ps in both), so the 5% OCV and the macros' 10% are
left to the chip.

Abstract
--------

The database holds the notch as routing obstructions on M1 to M9 and on the
Pad layer. ``write_abstract_lef -bloat_occupied_layers`` took those for
occupied layers and wrote one rectangle of the whole bounding box on every
layer, Pad included, so the notch was covered. The abstract session now
removes the notch obstructions from its own copy of the database before it
writes, and clips every remaining rectangle to the two arms of the L. Pad is
then no longer listed, and no obstruction enters the notch.

Not covered
-----------

- The ECO version has no database yet. ``make views VIEWS_VERSION=eco``
  stopped with ``views: build/eco/flow/final/lpcb.odb is missing, build the
  eco database first``, so its views were neither written nor read.
- The register files have a typical Liberty view only, so the slow and fast
  models rest on an estimate wherever an arc passes through a macro.
- ``lpcb_typical.spef`` is the same single extraction as the other two, and
  no typical timing model is written.
- The shift mode has a constraint file but no timing model.
- The views were read by OpenROAD and KLayout alone. No DRC or LVS was run on
  the hand-off files. The GDS is the flow's own file, which ``signoff-1``
  checked.
- The kit's technology LEF has no OVERLAP layer, so the abstract gives the L
  by its obstructions only.
