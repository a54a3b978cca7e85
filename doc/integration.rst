Integration notes
=================

The chip has two host ports, and each is served by its own instance of the
same hardened ``lpcb`` block. Each instance wraps its port's TL and data-link
controller, which is placed in the notch of the bridge's L outline, so the TL
interface between the two runs across the notch's two inner edges. The
bridge's AXI4 and AXI4-Lite ports face west toward the accelerator fabric,
and its AHB-Lite, clock, reset and scan pins are on the south edge. The
Specification describes the design, its floorplan and the derivations of the
figures used here. The Interface document defines every port and register.

Placement
---------

Both instances are placed in R0. A mirrored instance would move the notch and
the pin sides and would take its supply straps off the bump lattice. Each
instance's origin, the southwest corner of its bounding box, must sit 5 um
west and 5 um south of a VDD bump site of the chip, so that the block's M8 and
M9 straps land on the chip's bump rows and columns.

The link controller fills the notch and abuts both inner edges. Its TL pins
must mirror the bridge's pin order on those edges, which is given in the
Specification, section Floorplan. The chip routes no signal over the bridge on
M1 to M7, which belong to the block. Above it the chip has only its M8 and M9
power straps, which continue the block's own.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 26 50 24

   * - edge
     - interface
     - layer
   * - notch west edge
     - TL command in (south, by the inner corner), TL data in (north)
     - M4
   * - notch south edge
     - TL response out (west, by the inner corner), TL read data out (east)
     - M5
   * - west edge
     - AXI4 write channels (north), AXI4-Lite, AXI4 read channels (south)
     - M4
   * - south edge, west half
     - AHB-Lite, scan, clocks and resets (at the middle)
     - M5

The north edge, the east edge and the south edge of the south arm have no
pins.

Link controller
---------------

The TL ports are budgeted at 470 ps outside the bridge in each direction, so
the link controller's TL registers must stand next to the notch edges. Both
budgets, and the 645 ps of the AXI ports, count from the mean clock arrival at
the bridge's registers. The chip's clock tree must deliver ``clk`` to the
neighbours' registers at that same mean arrival, or take any difference out of
the neighbour's own budget.

The link must send a command or a data beat only when it holds a credit for
it, and a data beat within 5 cycles of receiving its credit if the bridge is to
take one beat per cycle. For the full read rate it must grant one response
credit every two cycles and one read data credit every cycle. It may hold back
egress credits, and the bridge then stalls its responses without loss.

The accelerator memory bounds the read rate as well. A read holds one of the
64 tags for its whole round trip, so one line every two cycles needs the
first R beat within about 100 cycles of the AR handshake. The Specification
derives the bound in section Throughput. With an R latency of 150 cycles the
bridge carries one line every 2.75 cycles in each direction, because writes
wait behind the reads in the command FIFO.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - func mode
     - shift mode
     - relation
   * - ``clk``
     - 850 MHz
     - 100 MHz
     - the TL link controller and the AXI fabric ports are synchronous to it
   * - ``hclk``
     - 400 MHz
     - 100 MHz
     - asynchronous to ``clk``, and synchronous to the AHB-Lite fabric

Both clocks enter at the middle of the south edge, where the two arms of the L
meet. The bridge takes no divided or generated clock.

Resets
------

``rst_n`` resets the ``clk`` domain and must also reset the port's link
controller and the AXI4 and AXI4-Lite neighbours, which the bridge assumes are
reset with it. ``hrst_n`` resets only the AHB-Lite slave. Both are active low,
may be asserted asynchronously and are released through the bridge's own
synchronizers. The AHB-Lite master must drive IDLE while ``hrst_n`` is
asserted. It may start a transfer in the first cycle after ``hrst_n`` rises,
and the slave holds that transfer with wait states until it is out of reset.
A transfer within 4 ``clk`` and 4 ``hclk`` cycles after ``rst_n`` rises can
still be answered with ERROR. The minimum lengths of both resets are given in
the Interface document, section Resets, and derived in the Specification,
section Minimum reset lengths. The 16 ``clk`` cycles asked of ``rst_n`` are
more than the bridge needs. The chip's reset controller must hold ``rst_n``
long enough for the link controller and the AXI neighbours as well.

Credits after a reset follow the order of the Interface document, section
Credits. The link comes out of reset holding no credits and grants no egress
credit before it has seen the bridge's first ingress credit. The bridge waits
16 cycles after its synchronized release before that first credit, so the
skew between the link's reset synchronizer and the bridge's must stay below 16
cycles.

Tie-offs
--------

The AXI4 and AXI4-Lite fields that the bridge does not vary are not ports. The
chip ties them at the fabric side as follows.

.. list-table::
   :header-rows: 1

   * - interface
     - field
     - value
   * - AXI4 AW and AR
     - ``AxSIZE``
     - 0b101 (32-byte beats)
   * - AXI4 AW and AR
     - ``AxBURST``
     - 0b01 (INCR)
   * - AXI4 AW and AR
     - ``AxLOCK``
     - 0
   * - AXI4 AW and AR
     - ``AxCACHE``
     - 0b0011
   * - AXI4 AW and AR
     - ``AxPROT``
     - 0b000
   * - AXI4 AW and AR
     - ``AxQOS``
     - 0
   * - AXI4-Lite AW and AR
     - ``AxPROT``
     - 0b001 (privileged data access)

``AxREGION`` and user signals, where the fabric has them, are tied to 0. The
fabric must return ``bid`` 0 for every write and keep the write responses in
order. The AHB-Lite slave has no ``HPROT``, ``HBURST`` or ``HMASTLOCK`` input
and treats every beat of a burst as a single transfer.

Scan
----

The bridge has 16 scan chains, stitched by location. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - chains
     - shift clock
     - length
   * - 0 to 14
     - ``clk``
     - 904 or 905 each
   * - 15
     - ``hclk``
     - 88

Every flop but the four of the two reset synchronizers is on a chain, the 20
spare flops included.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - ``rst_n``, ``hrst_n``
   * - func
     - 0
     - 0
     - 850 and 400 MHz
     - functional
   * - shift
     - 1
     - 1
     - both 100 MHz from the tester
     - held high

``scan_en`` is also the test enable of every clock gate, so all gated clocks
run in shift. ``test_mode`` bypasses the reset synchronizers, so in test mode
the reset pins act directly on the flops. The scan ports are budgeted at 30% of
the shift period outside the block, in each direction.

Power
-----

The block's grid reaches from the M1 and M2 rails to M8 and M9 straps, and its
supply pins, VDD and VSS, are on M9. The M8 straps run east to west and the M9
straps north to south. Each rail has a pair of 1.5 um straps, 1 um apart, in
every 10 um in each direction. From the origin, VDD straps span 4.3 to 5.8 um
and 6.8 to 8.3 um, and VSS straps 9.3 to 10.8 um and 11.8 to 13.3 um, repeated
every 10 um, so every bump site of either rail lies on a crossing of its own
rail's straps. The chip ties its own M8 and M9 power to these straps.

The IR analysis feeds each rail only at the chip's bump sites over the block.
Each rail's bumps lie on a 50 um grid, and the VSS grid is offset from the VDD
grid by 25 um in both directions. In block coordinates, with the origin at the
southwest corner of the bounding box, VDD bumps are at (5 + 50i, 5 + 50j) um
and VSS bumps at (30 + 50i, 30 + 50j) um. The sites used are those inside the
L and at least 4 um from its edges, and each is one feed point on its rail's
M9 strap. For the frozen outline, a 181.44 um box with a 90.72 um notch,
these are the sites. VSS has fewer, because its lattice column and row at
180 um lie within 4 um of the outer edges.

.. list-table:: Feed points, frozen outline
   :header-rows: 1
   :widths: 12 88

   * - rail
     - sites (x, y) in um
   * - VDD
     - (5, 5), (55, 5), (105, 5), (155, 5), (5, 55), (55, 55), (105, 55),
       (155, 55), (5, 105), (55, 105), (5, 155), (55, 155)
   * - VSS
     - (30, 30), (80, 30), (130, 30), (30, 80), (80, 80), (130, 80),
       (30, 130), (80, 130)

The block's limit is a static drop of 3% per rail, from the bump sites to every
cell and macro pin inside it. Drop ahead of the sites, in the bumps and the
package, is the chip's share and comes on top. The logic is taken at the power
of the sign-off workload run (24.3 mW on ``route-18``), and the register files
at their typical Liberty power on that workload (4.70 to 4.76 mW each, 80.5 mW
in all), 104.7 mW for the block at TT.

.. list-table:: Static drop of the block (sign-off on the final databases of both versions)
   :header-rows: 1

   * - version
     - VDD
     - VSS
   * - frozen (``route-18``, ``signoff-15``)
     - 1.72%
     - 2.88%
   * - ECO (``route-eco-11``, ``signoff-eco-11``)
     - 1.72%
     - 2.88%

The block's own drop is the figure to add to the chip's share. Its worst VSS
point is the clock tap buffer of the north-west line-buffer register file
(``u_line_buffer.g_data[0]``) at (9.07, 178.2) um, in the top row, about 48 um
north of the nearest VSS site at (30, 130); no VSS bump site lies north of
y = 130 um. At the 1.5 and 2.5 mW that the requirements give the register
files, ``make check-ir`` reads VDD 1.27% and VSS 1.53% on ``route-18``.

Views
-----

Every view is delivered for the frozen block and for its ECO version. The ECO
changes one behaviour, a partial write's command credit returns once its bytes
are in the line buffer rather than when it is accepted, and keeps the outline,
pins and macro placement of the frozen block.

``make views`` writes the views of one final database into
``build/views/VERSION``, where ``VERSION`` is ``frozen`` (the default) or
``eco`` (``make views VIEWS_VERSION=eco``). The target does not build the
database. It takes ``lpcb.odb``, ``lpcb.gds`` and ``lpcb.spef`` from the final
stage, in ``build/flow/final`` for the frozen block and in
``build/eco/flow/final`` for the ECO, and ``VIEWS_ODB``, ``VIEWS_GDS`` and
``VIEWS_SPEF`` can name other files. Each view is then read back by the tool
that consumes it, and the target fails if any read-back fails. The file
``read_back.rpt`` beside the views lists what was read.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - file
     - content
     - use
   * - ``lpcb.gds``
     - the final layout, copied from the flow. The kit has no layout for the
       register-file macros, so their cells are empty.
     - stream-in at the chip
   * - ``lpcb.v``
     - scan-inserted netlist of the final database, without supply pins and
       without fill and tap cells
     - timing, gate-level simulation
   * - ``lpcb_power.v``
     - the same netlist with ``VDD`` and ``VSS`` ports and every placed cell
     - LVS
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of each mode, complete in one file
     - timing of the block from ``lpcb.v`` and the SPEF
   * - ``lpcb.lef``
     - abstract of the L
     - placement and routing at the chip
   * - ``lpcb_slow.lib``, ``lpcb_fast.lib``
     - timing model of the func mode at SS (0.63 V, 100 C) and at FF
       (0.77 V, 0 C)
     - timing at the chip
   * - ``lpcb_slow.spef``, ``lpcb_fast.spef``, ``lpcb_typical.spef``
     - parasitics of the final layout
     - flat timing at the chip

Constraints
~~~~~~~~~~~

``func.sdc`` and ``shift.sdc`` are the block's sign-off constraints with the
port budgets written out. Each budget counts from the clock arrival of one
register, the one nearest the mean arrival of its clock's registers on the
extracted layout. In the block's own flow and in sign-off that register is
picked when the constraints are read. The hand-off files name instead, with
``-reference_pin``, the register clock pin that lies nearest that mean at both
corners, and give the mean arrivals in a comment. They must therefore be read
with the netlist of the same database and its SPEF, and they set every clock
propagated. ``func`` holds ``scan_en`` and ``test_mode`` at 0, and ``shift``
holds both at 1.

Abstract
~~~~~~~~

The ``SIZE`` of ``lpcb.lef`` is the bounding box, 181.44 um by 181.44 um, with
the origin at its southwest corner. Every pin keeps the layer and the shapes of
the final layout, in the order of the DEF. ``VDD`` and ``VSS`` are on M9, one
shape for each of their straps. Obstructions on M1 to M9 and on the
threshold-voltage implant layers (LVTN, LVTP, SLVTN, SLVTP) cover the two arms
of the L with one rectangle an arm and a layer, and none enters the notch, the
90.72 um square at the northeast corner. M8 and M9 are obstructed too, because
the block's straps fill them, and the chip joins its grid to the M9 pins.

The kit's technology LEF defines no OVERLAP layer, so the L is given by the
obstructions alone. A placer that checks the ``SIZE`` sees the notch as
occupied, so the link controller is placed in the notch as a fixed instance,
with the overlap of the two boxes allowed.

Timing models
~~~~~~~~~~~~~

Each model is written from the routed, extracted database, in a session that
loads only its own corner, because with both corners loaded the fast model
takes the slow corner's clock-to-output delays. The constraints are those of
``func.sdc`` without ``set_driving_cell``, since the model would otherwise add
the input driver into every arc. Each input has setup and hold arcs to ``clk``
or ``hclk``, and each output a clock-to-output arc. Both clocks carry minimum
and maximum clock tree path arcs, which give the block's insertion delay, so
the chip times the block with propagated clocks. ``VDD`` and ``VSS`` are pg
pins.

The models carry no derate, because ``write_timing_model`` ignores
``set_timing_derate``. The chip must apply its 5% OCV to the instance. The
register files have a typical Liberty view only, so every arc that passes
through a macro is an estimate. Sign-off derates the macros by 10%, and the
chip's 5% on the instance covers only half of that. The shift mode has no
model. It is timed from ``shift.sdc``, ``lpcb.v`` and the SPEF.

Parasitics
~~~~~~~~~~

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction, which sign-off also reads at every corner. They are hard
links to one file. At the chip each is read with ``read_spef -path`` and the
instance name.

Estimates
---------

The macros have a typical Liberty view only. Their timing is derated by 10% at
every corner, so every slack and every Liberty arc that passes through a macro
is an estimate. The register files' power is taken at the figures that the
requirements give or from their typical Liberty views, so the IR figures are
estimates too. Until the outline is frozen, the box size, the feed points and
the chain lengths are estimates as well. The figures measured on each
delivered version are listed in the README and in the run records.

ECO version
-----------

The ECO version returns a partial write's command credit once the write's
bytes are in the line buffer, instead of when the command is accepted. The
Interface document, section Partial-write credits (ECO version), gives the
rule, the cycle of each credit and the link's obligations. Every other
command, every data credit and every other port behave as in the frozen
version.

The ECO is made on the frozen routed database. The outline, the pins and
their order, the macros and the placement of every unchanged cell stay as in
the frozen DEF, so the LEF abstract and the floorplan rules above hold for
both versions. The change uses the spare cells that the frozen layout carries
beside the credit registers and the line buffer's write staging registers
(Specification, section Spare cells), and adds a few cells on free sites
next to them. The two new registers take two of the spare scan flops, which
the frozen layout's chains already hold, so the chains and their lengths are
those of the frozen version.
The detailed router runs over the whole die from the frozen wires, and a
second round adds a few delay cells where the new routing left a hold or
slew miss, so wires of unchanged nets can differ from the frozen version's:
each version's SPEF and timing models belong to its own GDS and are not
interchangeable.

``make views VIEWS_VERSION=eco`` writes the ECO version's views into
build/views/eco, in the same form as the frozen version's.
