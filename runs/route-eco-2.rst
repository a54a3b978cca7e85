Repair on the routed database: changed nets routed alone
========================================================

The repair stage (``flow/route_eco.tcl``) was run again on a copy of the
routed database of ``route-4`` (before its SLVT swaps), on 4 threads, with
the same edits as ``route-eco-1``. Its routing now touches only the changed
nets:

.. code-block:: text

    FLOW_THREADS=4 STAGE_DIR=build/flow/eco/ DETAIL_ROUTE_DB=.../droute/lpcb.odb \
        DETAIL_ROUTE_LOG=.../droute/detailed_route.log \
        /usr/bin/time -v openroad -no_init -threads 4 -exit flow/route_eco.tcl

After the edits and the legalization, the stage writes the patched design as
DEF and routes the changed nets in scratch sessions of their own
(``flow/eco_route.tcl``). A scratch session reads the DEF, because
the router has been seen to crash in a session read from the database. Every other net is made
special, and its wire is copied shape for shape into special wiring, the
router's patches included, so that the router keeps clear of it and never
rips it up. Global and detailed routing then see only the changed nets. The
new wires are written out as opcode lists with names in place of database
ids and encoded again in the stage's own database, which keeps everything
that a DEF does not carry (dont_touch on the spares, the supply connection
rules). Fill, ``global_connect``, the antenna, macro and supply checks, the
database and DEF, and a second extraction in a session of its own follow.

The stage did not finish. The first group of 45 nets routed clean, and the
second group of 146 nets stopped improving at 82 violations, all of them
between a changed net and a held one. The release of those held nets, which
now follows such a stop, was tried on the second group alone (see below) and
has not run inside the stage. No database was written, so there is no
extracted result and no comparison with sign-off.

.. code-block:: text

    eco before, slow: setup -26.8 ps (151 endpoints), hold 11.8 ps (0 endpoints), 233 slew, 34 capacitance, 0 fanout
    eco before, fast: setup 232.4 ps (0 endpoints), hold -38.1 ps (165 endpoints), 114 slew, 34 capacitance, 0 fanout
    eco after setup repair, slow: setup 4.7 ps (0 endpoints), hold 29.1 ps (0 endpoints), 26 slew, 0 capacitance, 0 fanout
    eco after setup repair, fast: setup 232.4 ps (0 endpoints), hold -4.5 ps (2 endpoints), 0 slew, 0 capacitance, 0 fanout
    eco: 1151 nets touched, 483 wires destroyed
    eco route: window 2916 0 160866 76404, 1054 tiles of 2700 units open, 1229 kept
    eco route: 55329 cells removed, 79887 nets held, 45 nets to route
    eco route: 0 violations
    eco route: window 0 5964 149472 82890, 1081 tiles of 2700 units open, 1244 kept
    eco route: 52091 cells removed, 79786 nets held, 146 nets to route
    [INFO DRT-0199]   Number of violations = 797.
    [INFO DRT-0199]   Number of violations = 344.
    [INFO DRT-0199]   Number of violations = 328.
    [INFO DRT-0199]   Number of violations = 175.
    [INFO DRT-0199]   Number of violations = 119.
    [INFO DRT-0199]   Number of violations = 82.
    [INFO DRT-0199]   Number of violations = 82.

The 1,151 changed nets fell into five groups (45, 146, 51, 337 and 572
nets). The edits matched ``route-eco-1`` figure for figure, so dropping the
incremental global route around them changed nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - routed database, extracted
     - after the edits, before routing
     - after routing
   * - setup WNS at slow (failing endpoints)
     - -26.8 ps (151)
     - +4.7 ps (0)
     - not reached
   * - hold WNS at fast (failing endpoints)
     - -38.1 ps (165)
     - -4.5 ps (2)
     - not reached
   * - pins over slew, capacitance (slow, fast)
     - 233 and 34, 114 and 34
     - 26 and 0, 0 and 0
     - not reached
   * - detailed-router violations
     - 0
     -
     - group 1: 0, group 2: 82 after 7 iterations
   * - run time
     - extraction 1 min 5 s
     - edits and legalization 2 min 30 s
     - group 1: 4 min 56 s, group 2 stopped after 19 min
   * - peak memory
     -
     - 2.6 GB
     - scratch session 10.4 GB, with the stage session 13.1 GB

The figures after the edits are the session's own, with the old nets on
their extracted parasitics and the new nets on their pin loads alone.

Cause and fix
-------------

The first scratch session held all 78,781 untouched nets on the whole die
and routed the 1,151 changed nets. Pin access scanned every one of the
84,913 cells and took 7 min, and the detailed router's memory grew with the
area that it worked through, whatever the number of nets:

.. code-block:: text

    eco route: 78781 nets held, 1151 to route
    [INFO DRT-0267] cpu time = 00:27:58, elapsed time = 00:07:01, memory = 2023.35 (MB), peak = 2065.17 (MB)
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 50% with 490 violations.
        elapsed time = 00:03:23, memory = 13340.15 (MB).

The run was stopped at 14 GB. Walling off the tiles far from the changed
nets with routing obstructions, and removing the cells and held wires
under the walls, gave the same memory (6.8 GB at 10% against 7.1 GB),
because the walls fill the router's grid as densely as the layout did.
Cutting the die down to a quadrant took the memory to 6.2 GB with 897 nets,
which then routed clean in 7 min 48 s.

A scratch session now cuts the die down to a window around its nets. Global
routing is closed (adjustment 1.0) outside tiles of 2.7 um within two tiles
of each net's pins, and the layout is kept one tile further, so that the
detailed router, which stays close to its guides, meets every shape that it
can reach. Cells, held wires, supply shapes and obstructions beyond the kept
tiles are removed. The nets are routed in groups of at most 1,250 kept tiles
(about 9,000 um2), taken in serpentine order over bands of an eighth of the
die, and each session reads the wires of the groups before it.

The second group stalled because held wires are fixed. Its 82 markers after
7 iterations were shorts, end-of-line and spacing errors on M2 and M3, each
between a changed net and a held one, mostly near the AXI pins on the west
edge (x 6 to 9 um, y 22 to 42 um):

.. code-block:: text

    violation type: Short
        srcs: net:_37667_ net:u_cmd_queue.push_entry\[113\]
        bbox = (6.3000, 34.4970) - (6.3180, 34.5410) on Layer M3

The stage now stops the router after six iterations and releases every
held net named in the markers into the group, destroying its wire, before
the group is routed again (three attempts). A pin without an access point
(DRT-1231) releases its net in the same way. This was tried once on the
second group in a scratch session of its own, with the 41 held nets of the
markers added to the 146 changed nets (their old wires were kept there, as
the router's starting point, where the stage destroys them). It did not
converge:

.. code-block:: text

    eco route: window 0 5964 149472 82890, 1624 tiles of 2700 units open, 1624 kept
    eco route: 41450 cells removed, 79746 nets held, 187 nets to route
    [INFO DRT-0199]   Number of violations = 981.
    [INFO DRT-0199]   Number of violations = 439.
    [INFO DRT-0199]   Number of violations = 410.
    [INFO DRT-0199]   Number of violations = 284.
    [INFO DRT-0199]   Number of violations = 228.
    [INFO DRT-0199]   Number of violations = 190.
    [INFO DRT-0199]   Number of violations = 182.

Of the 182 markers left, 153 named another held net (60 nets in all). The
released nets are long, so the open tiles grew to the whole window, pin
access scanned 43,463 cells, and the session took 15 min 29 s at 7.6 GB.
The release therefore spreads rather than closes in this region. The west
edge near the AXI pins needs either a wider release in one step (every
held net with a wire in the tiles of a marker) or the cells placed further
from the held wires there. Neither has been tried.

Failed or not checked
---------------------

The stage has not run to its end with the current scripts. Not run or not
checked:

* the release of held nets inside the stage (tried once outside it, see
  above), and groups 3 to 5;
* fill, ``global_connect``, the antenna, macro and supply checks on the
  routed result, and the writing of its database and DEF;
* the second extraction, the per-corner report and the comparison with
  sign-off (the 50 ps window);
* the final stage and the GDS on this stage's database;
* a DRC of the spliced layout in the full design. ``drt::check_drc`` on the
  whole die passed 14 GB while reading the design and was stopped, so the
  clearance of the new wires from shapes outside the kept tiles rests on the
  router keeping to its guides;
* the DRT-1231 path and ``ECO_EDIT_TCL`` (a functional change), neither of
  which was exercised.

The run time is not within the 30 minutes wanted. Extraction and edits take
3.5 min, and a group of about 9,000 um2 of kept tiles takes 5 to 10 min,
most of it in the router's 0th iteration, which works through every tile of
the window whether or not a changed net crosses it. Memory grew in the later
iterations of the second group, from 6.0 GB to 10.4 GB, because the router
widens its tiles there. The make rule's key for this stage does not list
``flow/eco_route.tcl``, so a change to that file alone does not rerun the
stage.

The stage is committed as ``eco/route_eco.tcl``, with its scratch session as
``eco/eco_route.tcl``. Its repair mode has not routed the whole die and is not
used by the frozen flow, whose routed-database stage still only swaps cells.
