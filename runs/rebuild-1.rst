rebuild-1
=========

A fresh clone of commit b987b2f (the flow of e21a29c with records and the
sign-off configuration on top) in a scratch folder with an empty build
folder, built with ``make groute`` at the Makefile's thread counts
(``PLACE_THREADS=6``), niced, beside the ECO build and the ECO sign-off of
``route-eco-11``. It asks whether the committed files give ``route-18``'s
stage databases, which were built in another scratch clone and copied into
the build folder (run ``seed-1``, run ``b2``).

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - database checksum against ``route-18``
   * - synthesis (``lpcb.v``)
     - 00:49:59
     - equal
   * - floorplan
     - 00:51:23
     - equal
   * - global placement (both sessions)
     - 01:05:06
     - equal
   * - detailed placement
     - 01:12:46
     - equal
   * - clock tree
     - 01:23:05
     - equal
   * - global routing
     - 01:40:47
     - equal; setup -41.4 ps, hold -10.4 ps, no overflow

Synthesis to the end of global routing took 52 minutes. The seeded global
placement, with its two sessions and its release of the box, repeats exactly
at 6 threads, and so does every stage to global routing.

``make final`` was then started in the same clone at 01:43, with no other
detailed router running, beside the ECO sign-off, a CI run and the frozen
version's release run.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - database checksum against ``route-18``
   * - detailed routing (12 threads, 79 min)
     - 03:00:55
     - equal; 0 violations
   * - first repair round
     - 03:05:49
     - equal; same cell counts

The run was stopped in the first round's whole-die reroute, to free the
cores for a CI run, so the reroutes, the later rounds and the final stage were
not compared. Detailed routing at 12 threads and the first repair round
repeat exactly.
