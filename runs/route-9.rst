route-9
=======

The whole flow in an empty build folder on 12 threads, the layout that the
release records. ``make droute FLOW_THREADS=12`` ran at commit 9cc2db6 and
``make final FLOW_THREADS=12`` at commit df47fce. The two commits differ in
no input of the stages up to detailed routing (their keys hold the same
checksums), so the layout is what ``make final FLOW_THREADS=12`` gives from a
clean checkout of df47fce; another such build gives another layout of the
same flow, since OpenROAD's databases differ from run to run from detailed
placement on (``clean-1``).

The routed-database rounds now read the layout's own clock slew at the
typical corner (``flow/clock_slew.tcl``, commit 5fc0968), where the first
round had named four slew edits from the tree of an earlier build. On
``clean-1`` those named edits had left four register clock pins of
``u_cmd_queue.next_entry`` over sign-off's 60 ps at TT.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup at SS
     - hold at FF
     - ended (UTC), from 14:00
   * - synthesis, floorplan, global placement
     -
     -
     -
     - 14:09
   * - detailed placement
     - 58,730
     -
     -
     - 14:14
   * - clock tree and hold repair
     - 63,926
     - +5.0 ps
     - +8.2 ps
     - 14:24
   * - global routing and repair (0 overflow)
     - 64,968
     - -1.9 ps (TNS -10.8 ps)
     - -2.9 ps
     - 14:40
   * - detailed routing (1 h 20 min, peak 28.7 GB)
     -
     - -31.2 ps (6 endpoints), extracted
     - -14.6 ps (19 endpoints)
     - 16:04
   * - four repair rounds, each routed again
     - 65,139
     - +0.7 ps
     - +5.9 ps
     - 17:36
   * - final stage, 25 SLVT swaps (run again)
     - 65,139
     - +8.3 ps
     - +5.9 ps
     - 18:34

Global routing ended at -1.9 ps, against -20.5 ps in the build of ``route-5``
and -46.5 ps in ``clean-1``. Detailed routing went 18,712, 2,428, 1,508, 23,
3, 3 and 0 violations.

Clock slew reading
------------------

Each round lists every clock pin over 57 ps at TT on the database it starts
from, with its SPEF, and buffers each group of register and clock-gate pins
within 15 um (``repair_clock_slew``). The first attempt of round 1 also took
the register files' clock pins: they read 59 to 157 ps at TT behind their
tap buffers, and the round made 15 of the 17 tap buffers BUFx16f instead of
BUFx12. Since the taps of ``route-8`` were built the same way and its
sign-off read a clock slew of 58.4 ps, those pins are not among the pins
that sign-off's figure covers, and a stronger tap only moves the planned
macro clock arrival. That attempt was stopped two minutes into its detailed
routing, the macro pins were taken out of the repair (commit df47fce, they
stay in the list as ``macro``), and the round ran again from the same routed
database:

.. code-block:: text

    clock slew: 16099 clock pins on 2218 nets at the typical corner, 102 over 57 ps
    clock slew: 1 pins of clknet_1_1__leaf_u_line_buffer.stage_clk behind clkslew_repair_0 at (71.5, 113.5)
    clock slew: 13 pins of clknet_2_3__leaf_u_merge.aw_clk behind clkslew_repair_1 at (49.4, 54.4)
    clock slew: 1 pins of clknet_2_0__leaf_u_merge.g_line\[6\].addr_clk behind clkslew_repair_2 at (118.8, 57.1)
    clock slew: 4 pins of clknet_4_6__leaf_u_cmd_queue.next_clk behind clkslew_repair_3 at (45.8, 48.1)
    clock slew: 1 pins of clknet_4_9_0_clk_regs behind clkslew_repair_4 at (145.3, 87.6)
    clock slew: 5 buffers inserted, 0 drivers resized, 82 listed pins left to the next reading

The 20 register pins ran from 59.3 to 70.3 ps at TT: 13
``dr_aw_addr`` registers, four of ``u_cmd_queue.next_entry``,
``u_line_buffer.g_data[1].u_ram.wr_data[26]``, ``u_ingress.cmd_rd_ptr[2]``
and one address register of ``u_merge.g_line[6]``. Two of them
(``wr_data[26]`` and ``cmd_rd_ptr[2]``) are pins that the old named edits
had served on the earlier tree. Rounds 2 to 4 read
no register or clock-gate pin over 57 ps (the 87 to 89 pins listed are the
register files' clock pins and buffer inputs). On the final database the
same reading gives 51.0 ps at the worst register clock pin
(``u_merge.g_line[20].addr[11]``), run by hand with the limit at 45 ps.

Repair rounds
-------------

.. list-table::
   :header-rows: 1

   * - round
     - 1
     - 2
     - 3
     - 4
   * - before: setup at SS / hold at FF
     - -31.2 / -14.6 ps
     - -7.9 / -1.2 ps
     - +0.2 / +5.9 ps
     - +0.2 / +5.9 ps
   * - clock slew buffers, slew repairs, delay cells, SLVT swaps
     - 5, 14, 130, 19
     - 0, 1, 21, 0
     - 0, 0, 0, 0 (the named flop resize)
     - 0, 0, 0, 0 (the named tap moves)
   * - nets rerouted
     - 277
     - 44
     - 5
     - 4
   * - router violations, by iteration
     - 1,040, 35, 16, 1, 1, 0
     - 108, 3, 0
     - 7, 0
     - 31, 1, 0
   * - detailed routing time, peak memory
     - 11 min 49 s, 27.4 GB
     - 13 min 36 s, 27.5 GB
     - 11 min 0 s, 27.5 GB
     - 10 min 30 s, 27.5 GB
   * - after: setup at SS / hold at FF
     - -7.9 / -1.2 ps
     - +0.2 / +5.9 ps
     - +0.2 / +5.9 ps
     - +0.7 / +5.9 ps

The named edits of rounds 1, 2 and 4 (the leaf of the AXI4 port registers,
its level-4 buffer, the taps of ``u_line_buffer.g_data[3]``) and the flop
resize of round 3 found their cells and nets; the tree's names are the
same as in ``route-8``.

Final stage
-----------

The first final database read +0.7 ps at SS in the flow's extraction and
-2.6 ps in sign-off (``signoff-6``), on one input-port path. The final stage
now swaps to SLVT the LVT cells on paths within 8 ps of failing setup at SS
(commits d1c0525 and 32b029f), and ran again from the same routed database:

.. code-block:: text

    final round 0: 39 cells on paths within 8 ps, 25 swapped to SLVT
    final round 1: 0 cells on paths within 8 ps, 0 swapped to SLVT

While commit d1c0525 was being tried, a change to ``flow/routed_procs.tcl``
(an input of every round, since moved into ``flow/final.tcl`` and reverted)
started the first round's repair stage once more; it gave the same counts
(5 clock slew buffers, 130 delay cells, 19 SLVT swaps, 277 nets) and was
stopped at the start of its detailed routing. Its repair database replaced
the one that the first round's routing had read, and the keys of the repair
and reroute stages were written again by hand with their unchanged contents,
so that the later stages kept their databases. The first round's repair log
in the build folder is that of the repeat; the figures above for round 1 are
from the log of the run that the routing read.

Result
------

.. code-block:: text

    cells             65139
    slvt               1627
    cell_area         10456 um2
    l_utilization      59.2 %
    slow  setup max  wns       8.3 ps  tns         0.0 ps
    fast  hold  min  wns       5.9 ps  tns         0.0 ps
    slow  hold  min  wns      18.6 ps  tns         0.0 ps
    fast  setup max  wns     252.9 ps  tns         0.0 ps

``runs/route-9.png`` is the final layout, drawn by ``flow/layout_picture.py``
from the final DEF.

Sign-off, ECO and views
-----------------------

The parts of ``make signoff`` after ``make final`` ran as their own commands
in the same build folder, three chains side by side, to fit the session:

.. code-block:: text

    signoff run signoff/lpcb.toml -j 4 --record; make own-checks
    make eco-source eco-final FLOW_THREADS=10; signoff run signoff/lpcb_eco.toml -j 4 --record;
        make own-checks OWN_VERSION=eco; make views VIEWS_VERSION=eco
    make views VIEWS_VERSION=frozen FLOW_THREADS=2

They are recorded as ``signoff-7``, ``route-eco-6``, ``signoff-eco-6`` and
``views-4``; ``signoff-6`` is the first chain's run on the unswapped final
database, before the final stage ran again.
