clean-3
=======

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit d84efe0,
with an empty build folder inside the clone, an empty HOME and the Makefile's
default thread counts, started at 08:44. It did not reach a final database,
and it gives no sign-off figure.

What ran
--------

- Synthesis to detailed routing ran in the first invocation, to 10:51. The
  tree stage printed the same slack, cell and utilization lines as
  ``clean-2``'s (63,949 cells, 58.9% of the L, setup +2.8 ps and hold +4.2 ps
  after the tree). Detailed routing ended with 0 violations.
- The first repair round then stopped on a Tcl error at 10:57: ``can't read
  "eco::master_suffix": no such variable``. The slow-driver rule of commit
  a297073 sized its first flops, and then reached a cell whose next stronger
  master is found by ``stronger_master``, which read a variable that only the
  ECO's procedures define. The trial round of ``hold-slew-1`` had only met
  drivers with an SLVT twin, which return before that line, so it never ran it.
- Commit 4e40334 gave ``stronger_master`` its own pattern. ``make signoff`` was
  then run again in the same folder at 10:58; the stages up to detailed routing
  kept their keys and were not run again. From here on this is not one clean
  invocation.
- The run was stopped at 11:47, in the third round's rerouting, once the
  second round had shown that the hold miss would stay (below), so that the
  changed rounds could be run on the same detailed routing (``route-13``).

Stage times of the first invocation (minutes): synthesis 1.3, floorplan 1.6,
global placement 8.8, detailed placement 6.3, tree 10.9, global routing 18.3,
detailed routing 79.9. The early stages ran slower than in ``clean-2``, with a
sign-off power run (``power-lock-3``) and small timing sessions beside them.

Rounds
------

Readings of each round's log, on the extracted parasitics of the layout it
started from ("before") and after its rerouting ("after"). Setup at SS
misses only on scan-enable paths, which the flow leaves free and sign-off holds
by case analysis.

.. list-table::
   :header-rows: 1

   * - round
     - edits
     - after rerouting: setup at SS, hold at FF
   * - before round 1 (detailed routing)
     -
     - -66.7 ps (131 scan-enable endpoints), -6.6 ps (1 endpoint)
   * - 1 (3.8 min, rerouting 18.9 min)
     - 4 clock-slew buffers, 20 drivers sized, 178 delay cells, 419 SLVT swaps
     - -63.4 ps (38), -6.8 ps (2 endpoints)
   * - 2 (3.3 min, rerouting 16.7 min)
     - 1 driver sized, 18 delay cells, 92 SLVT swaps; 6 loads left for lack of setup slack
     - -67.4 ps (29), **-2.0 ps** (1 endpoint, ``dr_aw_addr[11]``)
   * - 3 (3.0 min)
     - 29 delay cells; 6 loads left for lack of setup slack; before rerouting hold -2.0 ps
     - stopped during rerouting

The load left at -2.0 ps is the same ``dr_aw_addr[11]`` as in ``clean-2``,
behind the first round's clock-slew buffer on the ``u_merge.aw_clk`` bank. Its
setup slack at SS read 42.3 ps, and the rounds' rule gives it an HB1xp67 only
at 32.8 + 10 = 42.8 ps. Its worst setup path runs through an AOI22x1 that
takes 91 ps into 15.8 fF at a 201 ps edge. ``hold-slew-2`` has the change.

Two further readings of these logs:

- Each round's "before routing" line printed about -1,300 ps of setup at SS
  and about -1,000 ps at FF with 0 failing endpoints at FF. In a session on the
  same database, the worst path of every group read -67.2 ps, so the printed
  figure is ``sta::worst_slack_scene`` gone stale after the edits, not a path.
  The SLVT swaps act on failing paths found by ``find_timing_paths``, so they
  were not misled; the printed figure was.
- Round 2's slow-driver rule found a BUFx24 whose farthest of 75 loads read
  320.1 ps at SS before rerouting and had no stronger cell. After rerouting no
  pin was over Liberty's limit.
