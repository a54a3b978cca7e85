route-6
=======

A routed-database stage that adds, resizes and moves cells and then routes
the whole die again was written, and run once on the detailed routing of
``route-5`` on 8 threads (``make eco FLOW_THREADS=8``, with the stage then in
the frozen flow's chain and ``ECO_ROUNDS`` at 2). It is committed as
``flow/repair_routed.tcl`` with the make target ``repair-routed`` (one
round), outside the chain to ``make final``, because the run did not finish.
The frozen layout stays that of ``route-5``.

Stage
-----

The stage extracts the routed database in a session of its own and reads
the SPEF back for each corner, removes the fill and opens an incremental
global route. In the frozen flow it then makes the clock edits of
``flow/clock_edits.tcl``, runs ``repair_design``, puts the hold misses
behind delay cells in groups of nearby loads, and swaps the cells of failing
setup paths to their SLVT twins. Every unchanged cell is locked while the
changes are legalized. The wires of every net whose pins changed or moved
are destroyed, the incremental global route is closed, which gives those
nets new guides, and ``detailed_route`` runs on the whole die. A pin without
an access point (DRT-1231) has its net's wire destroyed, and the router is
run again, at most three times. The functional ECO uses the same stage with
its edit in place of the repair. It estimates every net from placement after
the edit, buffers the edit's loads on slow frozen nets and sizes the edit's
cells on paths into the changed registers, and repairs hold on the edit's
own nets.

Routing the whole die was tried in place of the windowed routing of
``route-eco-2`` and ``route-eco-3`` (changed nets routed alone, every other
net held as special wiring, wires spliced back), whose windows routed clean
but whose spliced result had 78 corner-spacing markers and 14 M3.S.6 errors
in ``signoff-eco-1``. The ECO version still uses the windowed stage
(``eco/route_eco.tcl``). The procedures that both stages use are in
``flow/routed_procs.tcl``. With them moved there, ``make eco-final
FLOW_THREADS=8`` was run again on ``route-5``: it took 39 min 48 s at 9.2 GB,
gave the figures of ``route-eco-3`` line for line (setup -89.8 ps at SS on
6 endpoints, 185 nets rerouted) and a DEF with the same checksum.

Clock edits
-----------

Each edit names the pin, the net it is on and its new net, and the stage
stops if the layout no longer matches. The causes were read from the
extracted tree of ``route-5`` at SS and TT:

.. code-block:: text

    clknet_4_6_0_clk_regs: ... clkbuf_leaf_49_clk_regs(74.7,130.4)@394 clkbuf_leaf_38_clk_regs(2.1,112.9)@458
    clkbuf_leaf_38_clk_regs/Y  fanout 15  12.7 fF  slew 31.5  delay 128.0   axi_awvalid CLK at 527 (mean of port registers 416)
    clkbuf_1_1__f_u_line_buffer.stage_clk/Y  fanout 12  36.5 fF  u_line_buffer.g_data[1].u_ram.wr_data[26] CLK slew 72.4 at TT

.. list-table::
   :header-rows: 1

   * - edit
     - cause
   * - ``clkbuf_leaf_38_clk_regs`` input to ``clknet_4_1_0_clk_regs``
     - the leaf of the 14 late AXI port registers hung 64 um off its
       level-4 net, at the west edge beside the west column's leaves
   * - ``wr_data[26]`` of line-buffer RAM 1 to the stage-clock leaf 12
     - the only register on a level-1 net that spans 72 um by 50 um; leaf 12's
       buffer is 6 um away
   * - buffer beside ``u_ingress.cmd_rd_ptr[2]``
     - a register directly on a level-4 net, 23 um from its nearest leaf
   * - buffers beside ``u_merge.g_line[21].addr[10]``, ``[11]`` and ``g_line[20].addr[11]``
     - registers placed 35 um from the rest of their gated leaf net

Result
------

The edits before routing, timed with the extracted parasitics of the old nets
and pin loads alone on the new ones:

.. code-block:: text

    eco before, slow: setup -11.0 ps (15 endpoints), hold 22.0 ps (0 endpoints), 31 slew, 0 capacitance, 0 fanout
    eco before, fast: setup 251.6 ps (0 endpoints), hold -7.4 ps (9 endpoints), 10 slew, 0 capacitance, 0 fanout
    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0039] Resized 9 instances.
    [INFO RSZ-0038] Inserted 10 buffers in 17 nets.
    hold: 90 delay cells, 3 failing loads left for lack of setup slack, 0 ports or nets refused
    eco: 115 cells swapped to SLVT
    eco round 1 before routing, slow: setup -1378.5 ps (0 endpoints), hold 22.0 ps (0 endpoints), 3 slew, 0 capacitance, 0 fanout
    eco round 1 before routing, fast: setup -820.1 ps (0 endpoints), hold 5.1 ps (0 endpoints), 0 slew, 0 capacitance, 0 fanout
    eco round 1: 222 nets touched, 119 wires destroyed

The setup figures with no failing endpoint are this session's worst slack
after the edits, a figure that ``route-3`` already found untrustworthy.

Detailed routing did not converge. The router's first attempt stopped 25
minutes in, at 70% of its first pass, on a pin without an access point, and
the second stopped in its third pass on another. Both pins are scan enables
of flops that no edit touched:

.. code-block:: text

    [ERROR DRT-1231] Pin u_merge.g_line\[29\].addr\[19\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_merge.g_outstanding\[119\].entry\[11\]$_DFF_P_/SE does not have access point

Each attempt starts the router again from the layout, so the stage had spent
about 3 h 40 min when the third attempt was stopped by hand, 20 minutes into
its fourth pass:

.. list-table::
   :header-rows: 1

   * - pass
     - ``route-5``, full detailed route (12 threads)
     - third attempt here (8 threads)
   * - first
     - 18,885
     - 6,518 (31 min)
   * - second
     - 2,338
     - 4,880
   * - third
     - 1,666
     - 4,809
   * - fourth
     - 36
     - 4,432 at 50%, stopped

The violations that stayed were metal spacing on M1 (1,278) and M2 (2,507)
after every pass, against 142 and 336 after the first pass of ``route-5``:

.. code-block:: text

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Metal Spacing     1277   2480      0     38      0     15      0      2      0      0      0
    Short                0    142      2     94      4    134      1     54      0     93      0
    eolKeepOut           0    150      0     40      0    153      0      9      0      0      0

Their cause was not found: the marker report is written only at the end of
routing, and the run was stopped before it. Afterwards the stage was run
again up to the router, on 4 threads, and its database was written before
``detailed_route``. ``drt::check_drc`` on a 16 um box around one of the new
delay cells (``hold_eco_1_8917565``) found 10 markers, all on M4 on or beside the net ``net8651``
(end-of-line and corner spacing), and none on M1 or M2. The same command
finds the same 10 markers on the routed database of ``route-5``, whose
routing sign-off passed, so they come from this way of calling the check and
not from the edits. The M1 and M2 spacing errors therefore arise in routing,
at least in that box (see the marker report below). The guides of every twentieth net were compared between the routed database
and the database written before the router: 3,321 nets, of which the 15 that
differ are nets whose wires the stage destroyed, and every new net has
guides. The 222 changed nets and about
110 new cells cannot account for several thousand fixed M1 and M2 spacing
errors, and the guides of the untouched nets are unchanged, so the cause lies in how
the router treats the routed wires that it starts from. Peak memory
was 30.3 GB.

The functional mode was run on the final database of ``route-5`` as far as
its repair, without routing. With every net estimated from placement, it put
3 buffers ahead of the edit's loads on slow frozen nets and gave 19 edit cells
a stronger master, and the worst setup path into the changed registers went
from ``u_merge.first_half_partial`` (-89.8 ps in ``signoff-eco-1``) to
``u_credit.cmd_initial[3]`` at +59.1 ps on the estimate.

Marker report
-------------

To read the markers, the router's first pass was run alone
(``detailed_route -droute_end_iter 0`` on 6 threads, 40 min) on the database
written before routing, with the wires of the two DRT-1231 nets destroyed
first. It ended at 3,182 violations, and its report names the nets:

.. code-block:: text

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      488    966      0     47      0     15      0      8      0      5      0      2
    Short                0    173      6    217     10    144      7     84      3     96      0      5

Of the 1,454 metal spacing markers on M1 and M2, 1,423 involve a clock net,
and 1,214 lie between a clock net and a supply rail (VDD or VSS). They fall
on 574 clock nets, none of which an edit touched, for example:

.. code-block:: text

    srcs: net:VSS net:clknet_0_u_merge.g_drain_entry\[49\].entry_clk
    srcs: net:u_merge.g_outstanding\[5\].entry_clk net:VDD

The clock nets carry the tree's non-default rule (double spacing), and the
full detailed route of ``route-5`` placed them clean. The router that starts
from the routed layout rips them up and then fails their spacing to the rails
on the pin-access layers. The non-default rule on the clock nets is therefore
the lead for the next run, for example taken off the untouched clock nets
and their wires kept out of the rip-up, or the clock nets' wires destroyed
and routed again with the rule.

Not done
--------

* No database was written, so the clock edits, the hold and slew repair and
  the ECO's repair have no extracted or signed-off figure.
* The DRT-1231 pins could be released before routing (every net of a cell
  that abuts a new or moved cell), and the clock nets' spacing to the rails
  (above) must be cleared before the stage can converge.
* ``make final`` still takes the swap-only stage (``flow/route_eco.tcl``).
