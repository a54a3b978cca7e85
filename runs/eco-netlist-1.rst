Netlist edits for the partial-write credit
==========================================

The late change (Specification, "Partial-write credits (ECO version)") was
brought into a placed database with spares as a generated edit script. The
patched RTL was synthesized with the frozen flow's own script and settings
(``make eco-synth``), and ``eco/cone.py`` compared that netlist with the frozen
one and wrote the edits (``make eco-edit``). ``eco/apply_edit.tcl`` applied them
to the placed database of the current full run, which carries the spares, and
``eco/equiv.py`` compared the written netlist with the resynthesized one
(``make eco-edit-check``). Nothing was rerouted. The commands were:

.. code-block:: text

    make eco-edit-check FROZEN_NETLIST=<frozen build>/synth/lpcb.v ECO_PLACE_DB=build/eco/place/lpcb.odb

Method
------

Registers are matched by name, with Yosys's cell-type suffix
(``$_SDFFE_PN0P_``) removed. Both netlists are simulated with 2,560 random
patterns at ten densities of ones, with every register output, port and macro
output as a shared input. A register is changed when its D pattern differs.
Each changed register's fan-in cone is traced back in the new netlist and
stops at a net whose pattern equals that of a frozen net. Every such cut point
is then proved by SAT sweeping in ABC, and a candidate that fails is replaced
by the next one with the same pattern. One of the 55 cut points was refuted
this way. The shallowest frozen net is taken among equal candidates, because
equal nets in the frozen netlist differ by hundreds of ps in arrival.

The credit cones take the merge decision (the frozen net ``_30783_``, 25 logic
levels deep, against 18 for the next input). They are therefore mapped again
by ABC onto the spare masters twice, with that input at 0 and at 1, and an
AO22 at each register input selects between the two, so that the decision
passes one gate. The line-buffer cones are copied as synthesized, because
mapping them onto the spare masters gave more cells without a spare.

The edit script takes the spares of the group first, clears dont_touch on each
spare and its tie net before it reconnects them, and marks the tie net again
while other spares hang on it. A cell without a free spare is created on the
free site nearest to its group's spares. A cone input is taken from the
repair buffer of that net nearest to the group, because a far load on a
driver's own net would lengthen the merge decision. Loads left without a
driver after the D pins are reconnected are swept back to registers, macros
and spares, and every removed cell is printed.

Changed registers
-----------------

.. list-table::
   :header-rows: 1

   * - register
     - kind
     - spare group
     - cone in the new netlist (cells)
   * - ``tl_cmd_credit``
     - changed
     - credit
     - 16
   * - ``u_credit.cmd_initial[0]``
     - changed (load enable removed)
     - credit
     - 24
   * - ``u_credit.cmd_initial[1]``
     - changed (load enable removed)
     - credit
     - 27
   * - ``u_credit.cmd_initial[2]``
     - changed (load enable removed)
     - credit
     - 29
   * - ``u_credit.cmd_initial[3]``
     - changed (load enable removed)
     - credit
     - 33
   * - ``cmd_landed`` (``partial_landed`` of ``lpcb_merge``)
     - new
     - line_buffer
     - 11
   * - ``u_merge.first_half_partial``
     - new
     - line_buffer
     - 13

The cones share cells, so together they hold 56 cells of the new netlist. No
other register or output changed. In the frozen netlist 15 cells drive only
the replaced D pins.

Cells
-----

.. list-table::
   :header-rows: 1

   * - group
     - spares reused
     - cells added
   * - credit (50 gates)
     - 42 gates: AND2x2 6, NAND2x1 6, NOR2x1 6, INVx2 4, XOR2x1 4, XNOR2x1 4,
       AO22x1 3, AND3x1 2, OR3x1 2, AO21x1 2, OA21x2 2, AOI22x1 1
     - 36: INVx2 10, OA21x2 8, AO21x1 5, AND3x1 4, NAND2x1 3, OR3x1 3, AO22x1 2,
       XNOR2x1 1, placed at x 60.3 to 65.0 um, y 57.5 to 61.6 um
   * - line_buffer (50 gates, 10 flops)
     - 2 flops, 5 gates: AND2x2, AND3x1, INVx2, NAND2x1, OA21x2
     - 10: AND4x1 5, AND5x1 4, NAND3x1 1, placed at x 66.3 to 68.3 um, y 133.1
       to 135.5 um

The two spare flops (``spare_line_buffer_dffhqnx1_0`` and ``_1``) are renamed
``cmd_landed$_SDFF_PN0_`` and ``u_merge.first_half_partial$_DFFE_PP_``, so that
register names match the resynthesized netlist. The 17 removed cells are
``_76992_`` to ``_77003_``, ``_88682_``, ``_88685_``, ``_88686_`` and the
placement buffers ``place6312`` and ``place6326``. Five of them had been
swapped to SLVT. No unchanged cell moved or changed master, and the outline,
pins and macros are untouched. ``check_placement`` passed with the new cells
on their sites, and failed when one of them was moved onto a spare.

The 32-input AND on ``beat_wr_strb`` accounts for the nine added AND4 and AND5
cells, since the spare set has no gate wider than three inputs. Most of the
credit group's additions come from the two mapped copies of the counter. The
copied cones would add 29 cells with 29 spares, and the mapping that leaves
the fewest cells without a spare would add 25 with 41 (``--mapping`` of
``eco/cone.py``). Both miss setup by more, with a worst slack of -105 ps and
-144 ps against -79 ps at placement.

Scan
----

The two new flops stay outside the scan chains. A spare flop is a plain
DFFHQNx1, and making it a scan flop would mean a wider master and an SI and
SE connection, which moves neighbours. The chain lengths and order are fixed
in the specification and shifted at their exact length by ``make
scan-shift``, so no chain may gain a flop. In capture the two flops are
non-scan state, loaded from their functional D on every clock edge. Their
fan-in cones (15 cells) are therefore observed only through ``cmd_initial``
and ``tl_cmd_credit`` one cycle later. The loss of stuck-at coverage has not
been measured.

Equivalence
-----------

.. code-block:: text

    registers: 13315 resynthesized, 13333 edited (18 unused spare flops), 0 missing, 0 extra
    changed cone: tl_cmd_credit (changed) equivalent
    changed cone: u_credit.cmd_initial[3] (changed) equivalent
    changed cone: u_merge.first_half_partial (new) equivalent
    simulation: 13315 registers and 918 outputs, 2560 patterns, 0 differ
    every register and output: 14233 compared, 0 not proved
    equivalence: PASS

The comparison is combinational, from matching register states, with scan
outputs left out. Every register's D function and every output of the edited
netlist were proved equal to the resynthesized netlist in 2 minutes and
1.5 GB. To see the check fail, one cone input of the generated script was
pointed at ``cmd_initial[2]`` in place of ``cmd_initial[1]``:

.. code-block:: text

    simulation: 13315 registers and 918 outputs, 2560 patterns, 5 differ
    every register and output: 14233 compared, 5 not proved
    not proved: tl_cmd_credit
    not proved: u_credit.cmd_initial[0]
    equivalence: FAIL (15)

Timing at placement
-------------------

Setup at the slow corner, ideal clocks and placement parasitics, before any
repair:

.. list-table::
   :header-rows: 1

   * - endpoint
     - frozen placement
     - after the edits
   * - ``tl_cmd_credit``
     - +74.1 ps
     - +110.6 ps
   * - ``u_credit.cmd_initial[0]`` to ``[3]``
     - +76.2 to +87.4 ps
     - +17.4, +1.0, -31.2, -79.0 ps
   * - ``cmd_landed``
     - spare
     - -18.6 ps
   * - ``u_merge.first_half_partial``
     - spare
     - -29.5 ps
   * - worst slack, total negative slack
     - +19.3 ps, 0
     - -79.0 ps, -158.3 ps

Only the four ECO endpoints fail. Before cone inputs were taken from the
nearest repair buffer, the new loads hung on the drivers of the ingress
pointer nets and the merge decision, and ``cmd_initial[3]`` read -328 ps.
``cmd_initial[3]`` now waits for the command FIFO head decode (``cmd_partial``)
through four spare-cell levels of the counter. ``first_half_partial`` waits for
the line buffer's write strobes through the AND tree.

Not checked
-----------

* The edits were not applied to the routed database, and nothing was
  rerouted. The routed-database stage reads the script through
  ``ECO_EDIT_TCL``, while ``flow/route_eco.tcl`` on this branch still reads
  ``ECO_EDITS``.
* Timing after repair, hold and the clock tree with the renamed flops were not
  run. The four setup misses above are left to the repair of that stage.
* ``signoff --only equiv,rtl`` was not run, because no ECO sign-off
  configuration exists yet. The bench was not run on the edited netlist.
* The loss of scan coverage from the two non-scan flops was not measured.
