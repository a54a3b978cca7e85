Detailed routing of the first full pass
=======================================

Detailed routing was run on the database of ``global-route-3`` with ``make
final FLOW_THREADS=12``. The router converged to no violation in 74 minutes,
and the stage then failed on fill before it wrote the routed database.

Progress
--------

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 18907.     (iteration 0, 15 minutes)
    [INFO DRT-0199]   Number of violations = 2720.      (iteration 1, 30 minutes)
    [INFO DRT-0199]   Number of violations = 1727.      (iteration 2, 17 minutes)
    [INFO DRT-0199]   Number of violations = 70.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:04:32, elapsed time = 01:13:43, memory = 21782.95 (MB), peak = 26952.87 (MB)
    [ERROR DPL-0050] No fillers found for SLVTN.

After the second iteration most markers were end-of-line keep-outs and
metal spacing on M2 to M4:

.. code-block:: text

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     V6
    CutSpcTbl            0      0      0      0     71      0     46      0      3      1
    Metal Spacing       36     27      0    288      0     55      0     14      0      0
    eolKeepOut           0    417      0    100      0    149      0     18      0      0

The routed wire length was 641,000 um on M2 to M7 with 749,567 vias.

Cause and fix
-------------

The fill list held only the LVT fillers, and the 1,383 SLVT cells sit on the
SLVT implant, for which ``filler_placement`` found no filler. Fill now uses
the LVT and SLVT fillers of the same sizes (262,918 fillers placed on the
global-route database in a trial), and the routed database is written before
fill. The route was started again from the same database.
