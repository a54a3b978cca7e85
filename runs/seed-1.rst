seed-1
======

Experiments on the RTL of ``route-17`` (commit 57ad1be; the repository at
ce8ced7 with flow changes on top), each in a scratch clone through global
routing at 6 threads, two or three side by side, never a detailed router.
They look for a global placement that keeps the decision's command FIFO,
input register and line table around the inner corner, as the Specification's
floorplan does, and that routes. Run ``b2`` went into the flow (commits
50504cc and e21a29c) and its stage databases are the first stages of
``route-18``.

The seed is ``region-1``'s exclusive box under the inner corner, (44.82,
59.67) to (120.15, 89.64) um, 4,349 registers at 70%, with the notch and
channel blockages lifted and the channels held by fixed blocks for the first
global placement. What changed between the runs:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - run
     - change
   * - ``a1``
     - after the first global placement the box is released and a second
       global placement starts from those positions (``-skip_initial_place``,
       overflow target 0.05). ``-incremental`` was tried first and did
       nothing: "Identified all instances as placed. Skipping incremental
       mode".
   * - ``a2``
     - as ``a1`` with an initial density penalty of 1e-6 (default 8e-5)
   * - ``a3``, ``a4``
     - the members held fixed in the second placement, in a box at 35% and
       at 50%
   * - ``b1``
     - no seed; global placement holds ``scan_en`` and ``test_mode`` low, as
       the functional mode does
   * - ``b2``
     - ``a1`` with the pins held low as in ``b1``
   * - ``b3``
     - ``b2`` with a tenfold initial density penalty (8e-4) in the second
       placement
   * - ``b4``
     - ``b3`` with 622 small members (all but the slots, the input register
       and the line addresses) held fixed in the second placement

Why the pins are held low: at the end of ``route-17``'s global placement and
of ``a1``'s, the worst setup paths were all from ``scan_en`` (-3,247.5 ps in
``a1``; the timing-driven iterations reported -2.83 ns), since one net reaches
the 13,656 scan-enable pins before the stage's port buffers and repair. The
timing-driven mode weights the nets of the worst paths by their slack against
the worst one, so the functional paths had next to no weight. With the pins
held low the iterations reported -1.1 ns, and after the placement the worst
path was functional (``u_ingress.cmd_rd_ptr[0]`` to ``u_ingress.cmd_empty``,
-97.9 ps with ideal clocks). Releasing the case in the same session left 708
endpoints that tie cells drive reported as unconstrained, so the rest of the
stage runs in a second session (``flow/global_place_repair.tcl``).

Median register positions after global placement, um (``a1``'s line state
and free list read on its routed database; the input register's over all its
183 flops in ``a1`` and ``a2``, over its 165 flops without reset elsewhere):

.. list-table::
   :header-rows: 1

   * - registers
     - ``route-17``
     - ``a1``
     - ``a2``
     - ``b1``
     - ``b2``
     - ``b3``
   * - command FIFO slots
     - (161, 72)
     - (86, 78)
     - (63, 77)
     - (161, 71)
     - (61, 72)
     - (71, 81)
   * - decoded input register
     - (154, 76)
     - (86, 82)
     - (68, 79)
     - (158, 72)
     - (68, 72)
     - (82, 82)
   * - line table addresses
     - (63, 74)
     - (94, 51)
     - (145, 62)
     - (62, 74)
     - (106, 56)
     - (88, 51)
   * - line state (``line_open``)
     - (106, 50)
     - (170, 73)
     -
     - (105, 52)
     - (169, 70)
     - (164, 72)
   * - tag free list
     - (159, 7)
     - (168, 44)
     -
     - (157, 10)
     - (170, 42)
     - (174, 53)

Global routing stage (setup at SS, hold at FF; ``route-17`` for comparison):

.. list-table::
   :header-rows: 1

   * - run
     - first route: setup
     - after the second route: setup
     - end of the stage: setup, hold
     - ``clk`` register spread at SS
     - cells
   * - ``route-17``
     - -60.1 ps
     - -131.3 ps
     - -140.9 ps, -107.8 ps
     - 180.8 ps
     - 67,944
   * - ``a1``
     - -90.8 ps
     - -417.2 ps
     - -133.4 ps, -30.7 ps
     - 79.4 ps
     - 67,769
   * - ``a2``
     - -196.5 ps
     - -97.0 ps
     - stopped in the third route's overflow iterations
     -
     -
   * - ``b2``
     - -231.0 ps
     - -122.0 ps
     - **-41.4 ps, -10.4 ps**
     - 114.2 ps
     - 67,458
   * - ``b3``
     - -247.7 ps
     - -78.8 ps
     - -60.2 ps, -24.6 ps
     - 127.0 ps
     - 67,464

All three finished runs ended with no overflow. ``a1``'s worst paths ran from
``u_ingress.cmd_rd_ptr[0]`` through the head multiplexer at (126, 72) to the
comparators at (100, 41) and then to decision logic at (155, 60), which had
followed the line state east. ``b3``'s were the same decision paths
(``cmd_rd_ptr[0]`` to ``line_close_req``, ``line_open``, ``drain_count``).
``b2``'s twenty worst endpoints are all AW address registers
(``u_merge.stage_slot[4]`` to ``dr_aw_addr[*]``, -41.4 to -16.4 ps), so its
decision paths were above -16.4 ps.

Runs stopped without a result:

- ``a3`` and ``a4``: with the members fixed, the second placement's overflow
  stopped falling at 0.143 and 0.117 while its wire length grew (8.1e5 and
  9.1e5 um at iteration 550, against 4.6e5 in ``a1``); stopped there.
- ``b1``: placed like ``route-17`` (slots in the south arm, line table in the
  west); stopped after detailed placement, before the tree.
- ``b4``: stopped during detailed placement when ``b2``'s result was read.
- ``b2`` itself was taken for stopped during its third route, but its stage
  had ended and written its database before the stop. ``b3``'s database was
  taken into ``route-18`` first, and ``b2``'s replaced it four minutes into
  detailed routing.

The line table's state, the tag free list and the decision logic move east in
every seeded run: they are pulled between the decision and the tag release
at the response scheduler (``tag_release`` reaches all 64 free-list
registers). This was read, not changed.

Into the flow: the pins held low during global placement, the seed and its
release as in ``b2`` (``flow/regions.tcl``), and ``PLACE_THREADS=6`` for the
stages from the floorplan to global routing, the count these runs used. The
comments of ``flow/regions.tcl`` were edited after ``b2`` ran; its code is
``b2``'s, and the global placement stage's key was written again for the new
file, so ``route-18`` starts from ``b2``'s databases.
