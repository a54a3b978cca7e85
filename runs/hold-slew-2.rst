hold-slew-2
===========

Why the second round of ``clean-3`` left ``dr_aw_addr[11]`` at -2.0 ps of hold
at FF, and the change to the repair rounds in commit 165017a. Read from the
round logs of ``clean-3``, from timing sessions on its databases, and from
trial rounds run by hand with the changed scripts on the database that its
second round started from (the first round's rerouting). A trial round writes
its database but does not reroute.

Hold: a load that can't afford its delay cell
---------------------------------------------

The second round read ``dr_aw_addr[11]`` at -1.8 ps of hold at FF before its
edits. Its capture clock arrives 53 ps after the launch (276.0 against 222.9
ps at FF), behind the first round's clock-slew buffer on the ``u_merge.aw_clk``
bank. Its setup slack at SS was 42.3 ps, and the rule of ``hold-slew-1`` gives
an HB1xp67 only where the slack covers its median delay at SS and the reserve,
32.8 + 10 = 42.8 ps. So the load was left, and the third round read the same.

Its worst setup path at SS holds stages much slower than they need be, such as
this AOI22x1 into 15.8 fF:

.. code-block:: text

     1   15.7636  201.0005   91.1344 1262.0673 ^ _71212_/Y (AOI22x1_ASAP7_75t_L)
     1    1.1147   49.7846   37.7166 1299.7838 v _71213_/Y (AOI21x1_ASAP7_75t_L)
   ...
                                       42.3329   slack (MET)

Change: a load whose setup slack can't pay for its delay cell first takes the
slack from its worst setup path. The combinational cell with the longest delay
on that path takes its SLVT twin, or a larger SLVT cell of its function, and
the path is read again, up to four cells a load, until the slack covers the
cell and the reserve. A cell whose own hold slack is under the margin keeps its
master, as in the SLVT swaps, so no cell on the load's failing hold path is
sped up. The load is tried again in the next hold round; the last round
speeds nothing, since no round follows to use it. An ECO's repair, held to its
own nets, keeps the frozen cells and does not use this.

Slew: a driver with no stronger cell
------------------------------------

The second round found a BUFx24 (SLVT) that drives 75 select inputs over an
area of 25 um by 15 um, whose farthest load read 320.1 ps at SS before
rerouting, with no stronger cell to take. Change: such a driver keeps the
nearer half of its loads and drives the farther half through a BUFx12f (SLVT)
placed at their centre.

Summary line
------------

Each round's "before routing" line of ``clean-3`` printed about -1,300 ps of
setup at SS. On the trial below, ``sta::worst_slack_scene`` read -1,300.9 ps
after the hold edits while the worst path of every path group read -67.2 ps
(a scan-enable path, which the flow leaves free), and it read -1,019.1 ps at
FF where no endpoint failed. The summary now takes the worst of the worst path
of each group.

Trials
------

On the database that ``clean-3``'s second round started from, with 4 threads:

.. list-table::
   :header-rows: 1

   * - rounds' rules
     - delay cells
     - cells sped up
     - loads left short of setup slack
     - before rerouting: hold at FF, pins over 320 ps at SS
   * - as in ``clean-3`` (its second round's log)
     - 18
     - 0
     - 6
     - -1.8 ps (1 endpoint); the BUFx24 at 320.1 ps
   * - setup recovery only
     - 20
     - 11
     - 2
     - +4.0 ps; the BUFx24 left
   * - setup recovery and net split (commit 165017a)
     - 21
     - 3
     - 1
     - +6.9 ps; 0 pins over

In the last trial the net split alone sped up paths enough that only three
cells had to change for hold. Setup at SS read -67.2 ps in every trial, on
scan-enable endpoints only. These figures are before rerouting. ``route-13``
runs the changed rounds on ``clean-3``'s detailed routing.
