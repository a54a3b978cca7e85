Global routing at 48 lines
==========================

Global routing was run on the database of ``clock-tree-1`` with the stage
script and the same command line that ``make groute`` gives, on 8 threads.
Make was bypassed because the clock tree stage's key had moved with
report-only additions to the flow's Tcl library, and make would have rebuilt
the tree first:

.. code-block:: text

    FLOW_THREADS=8 STAGE_DIR=build/flow-be/groute/ CTS_DB=build/flow-be/cts/lpcb.odb \
        openroad -no_init -threads 8 -exit flow/global_route.tcl

Signals route on M2 to M7 and clocks on M4 to M7. The capacity of M2 is
reduced by 0.6, M3 by 0.45, M4 by 0.2 and M5 to M7 by 0.15, to keep room on
the lower layers for pin access. The soft blockages of the floorplan already
keep logic out of the macro channels. After the first route the design is
repaired for setup and then for hold with delay cells, legalized and routed
again incrementally.

Congestion
----------

The first route converged to no overflow. Usage after the incremental
route:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              238165        118983           49.96%             0 /  0 /  0
    M3              482222        273067           56.63%             0 /  0 /  0
    M4              552575        226548           41.00%             0 /  0 /  0
    M5              612453        204444           33.38%             0 /  0 /  0
    M6              456517        180626           39.57%             0 /  0 /  0
    M7              464538         57184           12.31%             0 /  0 /  0
    Total          2806470       1060852           37.80%             0 /  0 /  0

The congestion report names three gcells, each one track over, at x = 5 to
8 um and y = 92 to 100 um by the west edge under the line-buffer stacks. The
nets there include ``dr_w_ready``, line-buffer read data and the clock nets
of the drain FIFO entries. Routing around them cleared the overflow. The picture
``global-route-1.png`` was written by ``save_image`` at the end of the stage,
with the supply nets hidden.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree stage
     - first route
     - after repair and reroute
   * - setup WNS, slow
     - -1.6 ps
     - -126.3 ps
     - -116.4 ps
   * - setup TNS, slow
     - -1.6 ps
     - -122.3 ns
     - -81.1 ns
   * - hold WNS (TNS), fast
     - -25.9 ps (-225.4 ps)
     - -28.4 ps (-1.2 ns)
     - -29.4 ps (-427.2 ps)
   * - hold WNS, slow
     - -42.8 ps
     - -47.2 ps
     - +6.9 ps
   * - overflow
     -
     - 0
     - 0
   * - wire length
     -
     - 721,658 um
     - 747,454 um
   * - placed cells (no taps)
     - 67,608
     -
     - 68,398
   * - utilization of the L
     - 60.6%
     -
     - 60.9%

Timing at global routing is estimated from the routed guides and is
pessimistic against extraction, but the loss here is real. The worst path is
the merge decision, from the command input register through the line
compare into the drain FIFO entries:

.. code-block:: text

    Startpoint: u_ingress.in_flit[6]$_DFF_P_
    Endpoint: u_merge.drain_entry[161]$_DFF_P_
                          419.4  419.4   clock network delay (propagated)
       10   47.8   17.4   28.0  989.9 v place5981/Y (BUFx10_ASAP7_75t_SL)
        6    7.4   31.0  180.0 1169.9 v place5980/Y (BUFx12f_ASAP7_75t_SL)
                          352.9 1528.9   clock network delay (propagated)
                              -116.4   slack (VIOLATED)

Two causes stand out. One stage carries 180 ps, a long wire across the
corner between two placement buffers, and the capture register is clocked
66.5 ps ahead of the launch register. The spread of the ``clk`` register
arrivals grew from 66.5 ps with placement parasitics to 100.8 ps with the
routed estimate (351.5 to 452.3 ps at slow). The first fix to try is a
tighter tree (smaller sink clusters or a second buffer size) and useful skew
on the drain FIFO entries. The remaining hold miss is on the scan enable pins
described in ``clock-tree-1``, since this run started before
``repair_hold_leftovers`` joined the scripts.

Run time and what failed
------------------------

The stage took 20 minutes 30 seconds: 2 minutes 49 seconds for the first
route and most of the rest in setup and hold repair. After writing the
database and the reports the script stopped on its last line with
``STA-0564`` (``balance_row_usage positional arguments not supported``),
raised by the first command after ``save_image``. The overflow check now
runs before the picture, which is the last command. Detailed routing was
started from this database (``route-1``).
