Functional ECO on the frozen routed database
============================================

The late change (a partial write's credit returns once its bytes are in the
line buffer) was applied to the frozen routed database (``route-5``) by the
ECO mode of the routed-database stage, through ``eco/flow.mk`` on 8 threads:

.. code-block:: text

    make -f Makefile -f eco/flow.mk eco-final FLOW_THREADS=8 \
        ECO_START_DB=build/frozen/lpcb.odb ECO_START_LOG=build/frozen/detailed_route.log \
        -o build/eco/edit/edit.tcl

``build/frozen`` holds copies of the frozen flow's ``final/lpcb.odb`` and
``droute/detailed_route.log``, and ``build/eco/edit`` a copy of the edit
script and its register list from ``make eco-edit``. The ``-o`` option keeps
make from rebuilding the edit script from a netlist that this build folder
does not contain.

The run was made in a separate worktree, where the stage and its scratch
session stood at ``flow/route_eco.tcl`` and ``flow/eco_route.tcl``. They are
committed as ``eco/route_eco.tcl`` and ``eco/eco_route.tcl``, with only the
scratch session's path changed, so that the frozen flow keeps its own
``flow/route_eco.tcl`` (SLVT swaps only) exactly as it built ``route-5``. The
resulting ``build/eco/flow`` was copied into the main build folder for the
sign-off run ``signoff-eco-1``. ``make eco-final`` will build it again, since
the stage key names the new paths.

Stage
-----

The stage extracts the routed database and times it, removes the fillers
and sources the edit script. The repair is kept to the edit. Setup is
checked on paths that end at the seven changed registers, and an edit cell
on such a path within 40 ps (the placement margin, because the new nets
have no parasitics until the second extraction) takes its SLVT twin and
then the next stronger SLVT size. Hold is repaired with the kit's delay
cells on nets that the edit created (``eco_net_*``), and a failing load on
any other net is left as it was. No die-wide ``repair_design`` or
``repair_timing`` runs. Every unchanged cell is locked while the edit is
legalized, the changed nets are routed in the windowed scratch sessions of
``route-eco-2``, and fill, ``global_connect``, the antenna, macro and supply
checks, the database, the DEF and a second extraction in a session of its
own follow. The stage fails if a window does not route clean.

.. code-block:: text

    eco: 49 spares reused, 46 cells added, 17 cells removed
    eco: 7 changed registers, 95 cells and 183 nets in the edit
    eco after the edit, slow: changed registers setup 80.7 ps at u_credit.cmd_initial[3]$_SDFFE_PN1P_/D hold 15.9 ps at cmd_landed$_SDFF_PN0_/D
    eco after the edit, fast: changed registers setup 523.5 ps at tl_cmd_credit$_SDFF_PN0_/D hold -2.8 ps at cmd_landed$_SDFF_PN0_/D
    eco setup round 0: 0 edit cells on paths within 40 ps, 0 resized
    hold: 2 delay cells, 0 failing loads left for lack of setup slack, 179 ports or nets refused
    eco after the local repair, fast: changed registers setup 523.5 ps at tl_cmd_credit$_SDFF_PN0_/D hold 6.9 ps at cmd_landed$_SDFF_PN0_/D
    eco: 65110 cells locked during legalization
    eco: 185 nets touched, 88 wires destroyed

The 79 ps setup miss on ``u_credit.cmd_initial[3]`` seen at placement does
not appear on the routed database, where the path has 80.7 ps of slack
before the new wires are extracted.

Results
-------

The first run did not finish. The changed nets fell into three windows. The
first (110 nets) stopped at 7 violations against held wires, released 2 held
nets (``cq_enq_addr[22]`` and ``net10256``) and routed clean on its second
attempt. The scratch session of the second window (13 nets, among them
three source nets of 37 to 42 pins) crashed while the detailed router read
the design, before its first iteration:

.. code-block:: text

    eco route: window 37206 48870 152010 96660, 651 tiles of 2700 units open, 771 kept
    eco route: 51921 cells removed, 66501 nets held, 13 nets to route
    Signal 11 received
     2# drt::io::Parser::updateNetRouting(drt::frNet*, odb::dbNet*)
     3# drt::io::Parser::addNet(odb::dbNet*)
    FLOW ERROR: changed nets not routed, see build/eco/flow/eco//route/1/log

The session was run again alone under ``gdb``, and it failed within a
minute. The router was converting a special-net box to a path segment
from (152010, 54261) to (152010, 54279) with a width of 0, and its lookup
of the default width returned a null pointer. The x coordinate is the
right edge of the window. The window is not on the 2.7 um tile grid, but
the kept tiles are, so the last column of kept tiles reaches past the
window. A grid shape that starts at or beyond the edge in that strip was
cut by ``eco/eco_route.tcl`` to a box of zero or negative width. The first
window was not hit because no grid shape began in its strip.

``eco/eco_route.tcl`` now destroys a grid shape that does not overlap the
window and cuts only those that cross an edge. With this change the second
window's session read the design and routed. In the second full run the
second window stopped at 4 violations, released ``_07311_`` and
``eco_net_42``, and routed clean on its second attempt. A third window
(62 nets, 16.0 um to 95.9 um by 44.6 um to 148.8 um, the nets between the
two edit regions), which the first run never reached, stopped at
11 violations, released 5 held nets and routed 67 nets clean on its second
attempt. The stage and ``flow/final.tcl`` then finished, and
``build/eco/flow/final`` holds ``lpcb.odb``, ``lpcb.def``, ``lpcb.spef`` and
``lpcb.gds``. The make run took 40 min 37 s on 8 threads at 9.4 GB.

.. code-block:: text

    eco after, slow: setup -89.8 ps (6 endpoints), hold 21.4 ps (0 endpoints), 43 slew, 1 capacitance, 0 fanout
    eco after, fast: setup 251.4 ps (0 endpoints), hold -9.5 ps (11 endpoints), 10 slew, 1 capacitance, 0 fanout
    eco after, slow: changed registers setup -89.8 ps at u_merge.first_half_partial$_DFFE_PP_/D hold 37.8 ps at u_credit.cmd_initial[3]$_SDFFE_PN1P_/SI
    eco: 46 cells added, 49 spares reused, 17 cells removed, 0 resized, 2 delay cells, 185 nets rerouted

The routed ECO misses setup by 89.8 ps at slow on a changed register
(``u_merge.first_half_partial``), which the session before routing saw
with no violation because the new nets then had no parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen routed database, extracted
     - after the edit and local repair
     - after routing
   * - setup WNS at slow (failing endpoints)
     - +4.5 ps (0)
     - +4.5 ps (0)
     - -89.8 ps (6)
   * - hold WNS at fast (failing endpoints)
     - -7.4 ps (9)
     - -7.4 ps (9)
     - -9.5 ps (11)
   * - changed registers, setup at slow
     -
     - +80.7 ps (``u_credit.cmd_initial[3]``)
     - -89.8 ps (``u_merge.first_half_partial``)
   * - changed registers, hold at fast
     -
     - -2.8 ps, then +6.9 ps (``cmd_landed``)
     - +13.7 ps (``u_credit.cmd_initial[3]``)
   * - pins over slew at slow and fast
     - 31 and 10
     - 31 and 10
     - 43 and 10
   * - pins over capacitance
     - 0
     - 0
     - 1 at each corner
   * - cells added, removed, resized
     -
     - 46 plus 49 spares, 17, 0, and 2 delay cells
     -
   * - nets rerouted
     -
     - 185 touched, 88 wires destroyed
     - 185 (windows of 112, 15 and 67 nets, each clean)
   * - detailed-router violations
     - 0
     -
     - 7, 4 and 11, then 0 in every window
   * - run time and peak memory
     -
     - 6 min to the first window
     - make eco-final 40 min 37 s at 9.4 GB on 8 threads

The figures after the edit are the session's own, with the old nets on
their extracted parasitics and the new nets on their pin loads alone. The
hold miss of -7.4 ps and the 41 slew pins belong to the frozen database and
were left untouched.

Test database
-------------

Before the frozen database was written, the stage was developed on the
``route-4`` routed database with the spares of ``flow/spares.tcl`` added
after routing and legalized with every other cell locked. That database
is not closed (setup -26.8 ps at slow), its spare flops are clocked from the
clock root net without the tree, and the spares' tie nets are unrouted. The
spare flops therefore launched early, and the new registers showed up to
-246.9 ps of hold at slow. After the local repair the session reported a
setup WNS of -1,085.1 ps at slow on one endpoint outside the changed
registers, which was not diagnosed before the run was moved to the frozen
database. Hold repair has since been limited to nets that the edit created.
On that database the first window (112 nets) routed clean, and the second
(4 long nets between the two regions, 48.6 um by 143.6 um) stopped at
4 violations against held wires, released 2 held nets and was stopped
during its second attempt to free the memory for the real run.

Failed or not checked
---------------------

* setup at slow after routing (-89.8 ps on 6 endpoints of the changed
  registers), hold at fast (-9.5 ps on 11 endpoints), 12 more slew pins at
  slow and one capacitance pin per corner, none of which was repaired;
* ``eco/flow.mk`` is not yet included by the ``Makefile`` (it must follow
  ``flow/flow.mk``), so it was run with ``make -f Makefile -f eco/flow.mk``;
* sizing and the buffer on an ECO net were not exercised on this database;
* the setup WNS of -1,085.1 ps seen on the test database after hold repair;
* a DRC of the spliced layout in the full design, and sign-off.
