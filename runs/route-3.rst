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

Estimates against extraction
----------------------------

The final database of this run was timed again in separate sessions, once
with the extracted parasitics and once with the placement estimate that
placement and the clock tree repair against (same netlist, same tree):

.. list-table::
   :header-rows: 1

   * - figure
     - extracted
     - placement estimate
   * - setup WNS, slow
     - -88.5 ps
     - +11.1 ps
   * - mean slack of the 725 failing endpoints
     - (reference)
     - 133.4 ps better
   * - wire capacitance of 736 sampled nets
     - 1,096 fF
     - 944 fF
   * - same, the 75 nets of these above 3 fF
     -
     - extracted is 1.22 times the estimate (median 1.11, 90th percentile 1.43)

Over all 71,357 routed nets the wire is 641,046 um against 533,873 um of
half-perimeter, but 79 nets are routed longer than 2.5 times their
half-perimeter plus 20 um, and two of them sit on the two worst paths:

.. code-block:: text

    _32604_  AND3x1 -> AOI211x1  half-perimeter  38.9 um  routed 183.8 um  32.4 fF (estimate 6.8 fF)
    _11633_  SDFHx1 QN, 3 loads  half-perimeter  75.9 um  routed 203.8 um  38.9 fF (estimate 13.2 fF)

    u_ingress.in_entry[104]$_DFF_P_/QN (SDFHx1)  41.0 fF  slew 539.0 ps  delay 221.2 ps
    _58496_/Y (NOR2x1)                            1.0 fF  slew 113.9 ps  delay 176.8 ps

The global route gave ``_32604_`` a straight guide on M6; the detailed router
left it and took the net 30 um down and 40 um up before coming back. The
placement-stage repair never saw these loads. The electrical report also
showed one tie cell driving the write masks of every macro across the die
(slew above 6 ns at 382 pins).

Changes made from this analysis, for the next pass:

- each tie cell drives one load, placed beside it (``repair_tie_fanout``
  after global placement);
- signal wires are estimated at 1.2 times the kit's capacitance per um
  before routing;
- a second setup round at global routing, on the new routes;
- the repair stage on the routed database swaps the cells of failing paths
  to their SLVT twins, which share the LVT cells' layout and need no new
  routing. Run on this database, it swapped 1,655 cells and a fresh session
  timed the result at -31.1 ps, on scan-enable paths that only the flow's
  constraints time; the merge decision's paths passed. Two attempts to resize
  and reroute in that stage failed: rebuffering under incremental routing
  stopped with RSZ-0074, and the incremental detailed route of 2,530 nets
  stood at 978,827 violations and 29 GB when it was stopped.
- extraction in the repair stage runs in a session of its own, because it
  drops the router's patches from the database in memory, and this run's
  repair stage wrote its database after extracting (runs/signoff-0.rst).
