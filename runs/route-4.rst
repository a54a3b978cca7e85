Second pass: detailed routing, repair, GDS
==========================================

The database of ``global-route-4`` was routed, repaired and streamed by the
same ``make signoff FLOW_THREADS=12``, on the flow of commit 6627e64.

.. code-block:: text

    violations by iteration: 18916 2846 2038 134 71 47 11 2 2 0
    [INFO DRT-0267] cpu time = 14:55:24, elapsed time = 01:32:16, memory = 24851.80 (MB), peak = 28490.89 (MB)
    eco: 151 setup and 165 hold endpoints failing, 0 routing violations
    eco round 0: 637 cells on failing paths, 581 swapped to SLVT
    eco round 1: 0 cells on failing paths, 0 swapped to SLVT

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - ``route-3``
     - this run, before the swaps
     - this run, final
   * - setup WNS (TNS), slow
     - -88.5 ps (-28.5 ns)
     - -26.8 ps (-1.5 ns)
     - +9.2 ps (0)
   * - hold WNS (TNS), fast
     - -39.3 ps (-3.3 ns)
     - -38.1 ps (-3.4 ns)
     - -38.1 ps (-3.4 ns)
   * - SLVT share
     - 2.0%
     - 2.0%
     - 2.8%
   * - ``clk`` register arrivals at slow
     -
     -
     - 357.8 to 483.8 ps (126.0)

Detailed routing took 92 minutes on 12 threads, 13 more than ``route-3``,
with 7,800 more cells. The repair stage read the routed database's patches
intact this time: its extraction ran in a session of its own, and sign-off's
routing and DRC checks found nothing (``signoff-1``). The GDS is 115 MB, with
the macros left empty.

Hold was not repaired after routing. The misses are paths into the line
buffers' write-data registers and macro pins, which the delay cells of the
global-routing stage left 28.5 ps short on its estimate. Those delay cells
also break the slew and capacitance limits where one cell took every failing
load of a net (up to 40.3 fF). Both go to the next pass: delay cells sized to
their loads, estimated from placement during a round and routed once at its
end, and a hold round on the routed database with new cells.

.. image:: route-4.png

The picture is the final DEF drawn by ``flow/layout_picture.py`` (macros
red, standard cells blue, clock gates green; fill and taps grey).
