route-17
========

``make final`` (``FLOW_THREADS=12``) at commit 4168b8e, the first layout of
the RTL of commit 57ad1be (each command sent with the window of its decode
cycle, waits cleared behind a held queue head) with the spare flops as scan
flops in the chains. The build folder started empty on a new machine. The
run was stopped in its first repair round, because the routed layout missed
setup by over 120 ps and no round of the flow recovers that.

An experiment ``old-rtl-1`` ran beside it through global routing, on 3
threads: the same flow and spares, with the RTL of commit 7e26982.

.. list-table::
   :header-rows: 1

   * - figure
     - ``old-rtl-1`` (RTL of 7e26982)
     - ``route-17``
   * - cells after placement, after global routing
     - 58,732, 65,610
     - 60,770, 67,944
   * - flops, scan flops
     - 13,333, 13,329
     - 13,660, 13,656
   * - utilization of the L after global routing
     - 59.4%
     - 60.4%
   * - tree stage, setup at SS and hold at FF (placement estimate)
     - +0.5 ps, +8.1 ps
     - -1.8 ps, +7.5 ps
   * - global routing, first route: setup, hold
     - -82.2 ps, -36.7 ps
     - -60.1 ps, -57.5 ps
   * - delay cells of the stage's hold repair
     - 1,482
     - 1,738
   * - after the second route: setup
     - -38.5 ps
     - -131.3 ps
   * - end of the stage: setup, hold
     - -59.4 ps (scan-enable pins only), -23.8 ps
     - -140.9 ps (functional), -107.8 ps
   * - ``clk`` register arrivals at SS, min / mean / max, spread
     - 372.2 / 418.8 / 468.1 ps, 95.9 ps
     - 399.5 / 433.8 / 580.3 ps, 180.8 ps
   * - after detailed routing, extracted: setup, hold
     -
     - -126.1 ps, -80.4 ps

Detailed routing took 1 h 34 min (peak 29.7 GB) to 0 violations. The first
repair round then swapped 1,389 cells to SLVT and added 753 delay cells and
still read setup -92.7 ps on its estimate, 138 endpoints failing.

Cause
-----

Every failing path of ``route-17`` starts at ``u_ingress.cmd_empty`` and runs
through the command FIFO's head multiplexer to a line's address comparator
and back to the decision registers (``u_merge.drain_count``,
``line_open``, ``line_close_req``, ``tag_available``):

::

   u_ingress.cmd_empty           (118.6, 62.9)  launch 474.9 ps
   _61854_ OAI21x1  head bit     (138.2, 78.8)        729.5
   clone18200 BUFx4              ( 28.1, 79.9)        870.9   114.7 ps of wire
   _67399_ XOR2x2   comparator   ( 15.7, 73.2)        951.9
   _67406_ NAND3x2  hit          ( 94.3, 62.1)       1259.2   216.8 ps, 40 fF
   u_merge.drain_count[2]/D      ( 50.2, 35.6)       1687.0   capture 396.2 ps
   slack -140.9 ps

The placer put the units in a different arrangement from the old RTL's.
Median register positions in um:

.. list-table::
   :header-rows: 1

   * - registers
     - ``old-rtl-1``
     - ``route-17``
   * - command FIFO slots (``u_ingress.cmd_slot``)
     - (65, 77)
     - (161, 72)
   * - decoded input register (``u_ingress.in_entry``)
     - (75, 83)
     - (154, 76)
   * - line table addresses (``u_merge`` lines)
     - (127, 52)
     - (63, 74)
   * - line-buffer write staging (``wr_data``)
     - (67, 136)
     - (11, 140)

In ``route-17`` the slots stand in the south arm, 64 um east of the TL
command pins (x = 90, y 94 to 126), and the line table in the west, so the
head's 42 address bits cross about 100 um to the comparators and the hit
vector comes back. The Specification, section Floorplan, places the ingress
FIFOs, the decode and the line table around the inner corner, but the flow
leaves that arrangement to global placement, which placed the two netlists
differently.

The line buffer's write staging registers were placed along the west edge
(x 9 to 12). Their gated clock (``u_line_buffer.u_stage_gate``) hangs on a
leaf of the macro tree that stands 58 um from its feed
(``clkbuf_leaf_9_clk``, which the tree stage reported 73.8 um off with no
nearer net), and its subtree runs east to two BUFx24 at x = 45 and back west
to the leaves. At global routing these registers' clocks arrived at up to
620.8 ps at SS, against a median of 458.2 ps (99th percentile 607.5 ps),
which made most of the hold misses and the spread.

What was not done
-----------------

The run did not reach the repair rounds' end, the final stage or sign-off,
and no ECO was built on it. No layout of the current RTL exists.
