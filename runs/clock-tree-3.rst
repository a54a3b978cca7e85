clock-tree-3
============

The tree stage was run again on the placement of the second full pass
(``build/flow/place/lpcb.odb`` of ``route-4``), once with the stage as it was
and once with the new tree structure, and the hold misses ahead of repair
were sorted by endpoint kind (margin 10 ps, placement estimate). Both runs
were made by scripts outside the repository that stop the stage before its
repairs. The full stage with repairs was then run with the new structure.

Cause
-----

Three classes made the 9,129 hold endpoints of the old stage.

* Shift paths (``SI``) were 6,411 of them. The chains are stitched by location
  before the tree, so neighbours in a chain sat on different leaves, gated and
  free. A gated register's clock arrived about 90 ps ahead of a free one on the
  slowest leaf, while a shift path has only the flop's clock-to-output (about
  30 ps at FF).
* Macro write inputs (``wdata_in``, ``wmask_in``) were 1,344. The macro clock
  pins hung from the net above the nearest leaf of the free tree and arrived
  at 258 ps mean against 237 ps for the registers, so the 50 ps of hold that
  the register files ask came on top of a lag.
* Functional data pins were 1,223, 678 of them fed from input ports into
  registers that arrive later than the mean arrival that the port budgets
  count from.

Changes
-------

* Each chain is reordered by clock leaf once the tree is built
  (``order_chains_by_leaf`` in ``flow/tree.tcl``). Leaves are taken in 6 ps
  steps of arrival, latest first, and swept by position within a step, so a
  shift path runs inside a leaf or from a later leaf to an earlier one. Chain
  membership, lengths, first and last flops, and synchronizer pairs are kept.
  11,744 scan inputs were reconnected.
* Every macro clock pin gets its own BUFx12 tap. The tap is fed from the free
  tree's buffer whose output arrival (FF) is nearest its plan, weighed against
  distance. The read clock is planned at the registers' mean arrival, the
  write clock 40 ps ahead of it. The write data had 90 ps of setup to spare.
* Leaves hold at most 16 sinks within 30 um.

Results
-------

Hold endpoints at FF below a 10 ps margin, before repair:

.. list-table::
   :header-rows: 1

   * - kind
     - old tree
     - new tree
   * - ``SI`` (shift)
     - 6,411, total need 74.1 ns
     - 963, total need 7.3 ns
   * - ``D`` (functional)
     - 1,223, total need 36.0 ns
     - 1,190, total need 39.7 ns
   * - ``SE``
     - 40
     - 34
   * - macro ``wdata_in``
     - 872
     - 19
   * - macro ``wmask_in``
     - 472
     - 0
   * - macro ``waddr_in``, ``wen_in``
     - 77
     - 0
   * - macro ``raddr_in``, ``ren_in``
     - 33
     - 30

Of the 1,190 functional endpoints, 678 are fed from input ports into free
registers (worst -67.4 ps), 48 run between the two AR gated branches, and
the rest between gated and free branches by up to 13 ps.

The full stage with the new structure:

.. list-table::
   :header-rows: 1

   * - figure
     - route-4's tree stage
     - clock-tree-3
   * - hold endpoints ahead of repair
     - 9,129
     - 2,236
   * - cells after the stage
     - 70,741
     - 63,833
   * - buffers and delay cells (clock tree included)
     - 18,922
     - 12,470
   * - utilization of the L
     - 61.7%
     - 58.8%
   * - setup WNS at SS after repair
     - +2.0 ps
     - +5.1 ps
   * - hold WNS after repair, FF / SS
     - +5.5 / +12.8 ps
     - +7.8 / +18.2 ps
   * - ``clk`` register arrival spread, FF / SS
     - 63.6 / 90.2 ps
     - 57.7 / 94.3 ps

Open
----

The insertion report gives the macros a mean arrival of 256 ps at FF against
240 ps for the registers, although the write taps were chosen at about 164 ps
on their feed buffers. Whether this report reads the read or the write pin was
not checked, and the lead at the write pins was not measured directly. The
wire from a feed buffer to its tap reaches 98 um on two line-buffer macros.

Global routing on this tree (first attempt) asked for delay cells on 9,145
nets with the routed estimate at 10 ps more margin than the tree stage, while
its worst fast hold was -17.1 ps (TNS -0.45 ns). That attempt then stopped on
a script fault in the new load grouping, since fixed. The margin at global
routing is now the tree stage's. Neither global routing with the fixed script
nor detailed routing on this tree has been completed, so the clock slew and
port skew figures at sign-off are not known for it.
