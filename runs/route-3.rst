Detailed routing and GDS of the first full pass
===============================================

The route of ``route-2`` was run again from the database of
``global-route-3`` with the fixed fill (``make final FLOW_THREADS=12``, flow
of commit 4ffb445, netlist of commit e4022ff). It followed the same course,
0 violations after 79 minutes, and the repair stage, the final stage and the
GDS followed without error.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:45:22, elapsed time = 01:19:17, memory = 22412.32 (MB), peak = 27004.81 (MB)
    [INFO DPL-0001] Placed 262918 filler instances.
    eco: 725 setup and 397 hold endpoints failing, 0 routing violations
    eco: more than 200 failing endpoints, no repair on the routed database

Extracted timing (final stage, one SPEF read for each corner):

.. list-table::
   :header-rows: 1

   * - figure
     - global route (``global-route-3``)
     - extracted
   * - setup WNS (TNS), slow
     - -97.9 ps (-23.4 ns)
     - -88.5 ps (-28.5 ns)
   * - hold WNS (TNS), fast
     - -23.6 ps (-2.4 ns)
     - -39.3 ps (-3.3 ns)
   * - hold WNS, slow
     - -17.8 ps
     - -15.4 ps
   * - placed cells (no taps, no fill)
     - 70,498
     - 70,498

The GDS (``build/flow/final/lpcb.gds``, 103 MB) was streamed with the macros
left empty. Too many endpoints fail for the repair stage, which leaves them
to the earlier stages. The sign-off run, DRC, LVS, IR drop and power were not
run on this layout, and its netlist predates the synthesis change of commit
227b23a, so the next pass starts again from synthesis.
