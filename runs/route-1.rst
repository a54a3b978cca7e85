Detailed routing at 48 lines, first pass
========================================

Detailed routing was started on the database of ``global-route-1`` with the
stage script on 8 threads, by the same command line that ``make droute``
gives:

.. code-block:: text

    FLOW_THREADS=8 STAGE_DIR=build/flow-be/droute/ ROUTE_DB=build/flow-be/groute/lpcb.odb \
        openroad -no_init -threads 8 -exit flow/detail_route.tcl

The router takes the guides of the global route, signals on M2 to M7 and
clocks on M4 to M7. The design was not yet timing-clean when routing started
(setup -116.4 ps on the merge decision at the global-route estimate), so this
pass measures the router's time and the violation count rather than a final
layout.

Progress
--------

Pin access took 5 minutes 54 seconds. The run ended at 70% of the first
optimization iteration, about 18 minutes in, when the session that started it
stopped, so it gives no final violation count:

.. code-block:: text

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 4692 violations.
        elapsed time = 00:04:40, memory = 16343.64 (MB).
        Completing 60% with 8296 violations.
        elapsed time = 00:13:58, memory = 18378.91 (MB).
        Completing 70% with 8296 violations.
        elapsed time = 00:17:44, memory = 18937.27 (MB).

A first attempt failed at once with ``DRT-0509``, because
``detailed_route -bottom_routing_layer`` is no longer accepted. The script
now sets the layers with ``set_routing_layers`` ahead of the router.

A trial route of the clock tree database without the global-route repair,
on 4 threads, reached 30% of the first iteration with 4,003 violations in 8
minutes 34 seconds. It was stopped because the two routers together came
within 30 GB of the 47 GB of memory.

Not reached
-----------

The later iterations, the final violation count, fill, the antenna check
(ASAP7 has no antenna rules), extraction and the GDS were not reached in this
run. The final stage and the GDS streaming were tried on the unrouted clock
tree database: the database, DEF and netlists were written and KLayout
streamed the GDS with both macros left empty (``LEF Cell 'fakeregfile_64x64'
ignored. Matches GDS_ALLOW_EMPTY``). Extraction found no wires there, as
expected, so the extracted timing of ``final.tcl`` is untested.
