clean-1
=======

The flow from a fresh clone in an empty build folder, to see whether the
recorded layout rebuilds from the committed files. The clone was taken at
commit de22652 and brought to ff1e6b8 (the fourth repair round) before its
routed-database rounds; nothing up to detailed routing differs between the
two. It was built with ``make groute FLOW_THREADS=12`` and ``make final
FLOW_THREADS=12``. For the comparisons below, detailed placement and the
tree were also run on 8 and 10 threads and their outputs set aside, and the
12-thread outputs were put back before the build went on. Each stage was
compared with the build folder of ``route-8`` by its database and by the DEF
written from it.

Placement and tree
------------------

Synthesis, the floorplan and global placement gave the same files, byte for
byte. From detailed placement on, OpenROAD's databases differ in their bytes
between two runs of a stage even where the design in them is the same, so
the DEFs were compared:

.. list-table::
   :header-rows: 1

   * - stage, threads
     - against the build folder
   * - detailed placement, 12
     - same DEF (23,770 cells mirrored)
   * - detailed placement, 8 (run twice)
     - the two runs give the same DEF; 6 cells mirrored otherwise than the
       build (23,768 mirrored)
   * - clock tree on the 12-thread placement, 12
     - 2 cells mirrored otherwise
   * - clock tree on the 12-thread placement, 10
     - 4 cells mirrored otherwise

The build folder's logs give 8 threads for detailed placement and 10 for the
tree and global routing, yet its placement is the one that 12 threads give
here. The detailed placer's mirroring step therefore depends on the thread
count and on the database it reads, not only on the design, and the tree
stage cannot be made to give the recorded tree by pinning thread counts. The
clean build went on with the 12-thread placement and tree.

Global routing on 12 threads then gave 65,256 cells against the build's
65,129 (cell area 10,453 um2 against 10,439, 1,583 SLVT cells against
1,541), both with 0 overflow. Its setup slack at the end of the stage was
-46.5 ps with -8.47 ns of TNS, against -20.5 ps and -0.24 ns in the build,
and its hold slack -10.5 ps against -8.4.

Detailed routing and repair
---------------------------

Detailed routing took 1 h 33 min on 12 threads (peak 28.2 GB) and went
18,959, 2,560, 1,656, 57, 4, 4 and 0 violations, against 18,885 to 0 in the
build. The routed-database rounds then ran with the named edits of the
build, which all found their cells and nets, since the tree's names are the
same:

.. list-table::
   :header-rows: 1

   * - round
     - clean build
     - build folder (``route-7``)
   * - before round 1, setup at SS / hold at FF
     - -25.9 ps (164 endpoints) / -11.1 ps (17)
     - not kept (the round's log was overwritten)
   * - round 1: SLVT swaps, delay cells, nets rerouted
     - 583, 285, 543
     - 115, 90, 222
   * - after round 1, setup / hold
     - -6.9 ps (3 endpoints) / +3.5 ps
     - -9.1 ps (2 endpoints) / -18.4 ps (106)
   * - round 2: delay cells, nets rerouted
     - 42, 72
     - 246, 382
   * - after round 2, setup / hold
     - +1.2 ps / +6.6 ps
     - -0.7 ps (1 endpoint) / +9.3 ps
   * - round 3: delay cells, nets rerouted
     - 0, 5
     - 3, 11
   * - after round 3, setup / hold
     - +1.2 ps / +6.6 ps
     - +2.9 ps / +9.8 ps

Each round's router reached 0 violations (round 1 from 2,452 in 14 min 32 s),
and no round stopped on DRT-1231. Figures are the stage's own, from the
extracted routed database at SS and FF.

Result
------

Round 4 (the taps of ``u_line_buffer.g_data[3]``) found its nets as well,
and the router went from 1 to 0 violations. The final database has 65,598
cells against the build's 65,482, and its DEF differs from the build's.
``make check-layout`` passed every item on it (``clk`` spread 108.9 ps at SS
and 64.6 ps at FF, SLVT 3.32%). ``signoff run signoff/lpcb.toml --only
slack,electrical,clocks`` on it failed the clock slew limit:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 156 s
   PASS  slack        42 of 42 items passed, 156 s
   FAIL  clocks       14 of 16 items passed, 787 s
           fail slew/func/TT: 66.078 ps (at most 60), u_cmd_queue.next_entry[2]$_DFF_P_/CLK; 4 of 13333 pins over
           fail slew/shift/TT: 66.078 ps (at most 60), u_cmd_queue.next_entry[2]$_DFF_P_/CLK; 4 of 13333 pins over

.. list-table::
   :header-rows: 1

   * - item
     - clean build
     - ``signoff-5`` (build folder)
   * - setup at SS, TT, FF
     - +1.1, +168.7, +240.6 ps
     - +2.9, +174.7, +248.3 ps
   * - hold at SS, TT, FF
     - +28.3, +17.0, +10.0 ps
     - +22.1, +17.1, +9.8 ps
   * - port skew at SS
     - 44.1 ps
     - 53.0 ps
   * - clock slew at TT (limit 60 ps)
     - 66.1 ps, 4 pins over
     - 58.4 ps

The named edits of the routed-database rounds were read from the build
folder's own tree, and on the clean build they mend what that tree needed,
not what this one needs: its worst clock pins are others. A clean checkout
therefore does not reach the recorded result with the committed flow. The
other checks of a full sign-off run (routing, DRC, LVS, the function and
logic checks, IR) and the ECO were not run on the clean build.
