route-18
========

``make final`` (``FLOW_THREADS=12``) at commit e21a29c, the second layout of
the RTL of commit 57ad1be, with the seeded global placement of ``seed-1``.
The stages from the floorplan to global routing are ``seed-1``'s run ``b2``
(``PLACE_THREADS=6``, built in a scratch clone and copied into the build
folder; the global placement stage's key was written again after a change to
comments only in ``flow/regions.tcl``, see ``seed-1``). Detailed routing
started at 19:53 with nothing else of size beside it, apart from a niced CI
run and one timing session on 2 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - notes
   * - global routing (``b2``)
     - -41.4 ps
     - -10.4 ps
     - 67,458 cells, no overflow; the 20 worst endpoints are ``dr_aw_addr``
   * - detailed routing, extracted
     - -81.2 ps (95 endpoints)
     - -11.6 ps (10 endpoints)
     - 1 h 25 min, peak 29.1 GB, 0 violations, 0 antenna violations
   * - round 1, its own estimate before rerouting
     - -25.6 ps (6 endpoints)
     - +6.0 ps
     - 362 delay cells, 120 cells to SLVT, 979 nets to reroute
   * - round 1, after the whole-die reroute, extracted
     - -35.3 ps (85 endpoints; functional: -1.2 ps, 1 endpoint)
     - +6.0 ps
     - reroute 39 min, 0 violations
   * - round 2, after its reroute, extracted
     - -36.7 ps (46 endpoints, all scan-enable pins)
     - +9.8 ps (+4.7 ps at SS)
     - 63 delay cells, 4 cells to SLVT, 120 nets; reroute 13 min, 0 violations
   * - round 3, after its reroute, extracted
     - -33.1 ps (45 endpoints, all scan-enable pins)
     - +10.1 ps (+28.3 ps at SS)
     - 14 delay cells, 21 nets; reroute 14 min, 0 violations
   * - round 4 and the final stage
     - -33.1 ps (45 endpoints, all scan-enable pins)
     - +10.1 ps
     - nothing to repair, no reroute; 67,929 cells, 2,372 SLVT (3.5%)

Failing endpoints read in a separate session (2 threads) on each routed
database with the parasitics its round extracted. The flow's setup figures
include the scan-enable pins, which the flow's constraints time from the
``scan_en`` pin at the functional clock and sign-off does not. After detailed
routing, 38 of the 95 were scan-enable pins; by endpoint:

.. list-table::
   :header-rows: 1

   * - endpoints
     - functional: count, worst
     - scan-enable pins: count, worst
   * - ``dr_aw_addr`` (AW address registers of the drain)
     - 42, -81.2 ps
     -
   * - ``u_cmd_queue`` (``latest_seq``, the macros' pins)
     - 14, -9.7 ps
     - 6 (``next_entry``), -7.6 ps
   * - ``u_merge.line_full[37]`` (decision)
     - 1, -0.1 ps
     -
   * - ``u_axi_master.u_ar`` skid gate, skid data, output gate
     -
     - 8, -35.4 ps
   * - ``u_ingress.dat_slot``
     -
     - 10, -11.9 ps
   * - AR, AXI4-Lite and MMIO write registers
     -
     - 14, -9.3 ps

The decision paths that failed ``route-17`` by 126 ps are within 0.1 ps.
After round 1, 84 of the 85 failing endpoints are scan-enable pins (worst
-35.3 ps, ``u_axi_master.u_ar.u_skid_gate.u_icg/SE``; 73 of them on
``u_ingress.dat_slot``), and the one functional endpoint is
``dr_aw_addr[18]`` at -1.2 ps. The
worst path of global routing, ``u_merge.stage_slot[4]`` to
``dr_aw_addr[45]``, had 1,067 ps of data path and a launch clock 96.6 ps later
than its capture clock (462.8 against 366.2 ps).

After round 3, all 45 failing endpoints in the flow's reading are
scan-enable pins, read in a separate session on its routed database and
parasitics; no functional endpoint fails there. The round-2 and round-3
reroutes took 13 and 14 minutes against round 1's 39, because they had 120
and 21 nets to route. Round 3's reroute, round 4 and the final stage ran in a new working
session from the stage databases kept in the build folder (``make final``
resumed at round 3's reroute, which the stop had interrupted).
The final database was written at 23:50.

.. image:: route-18.png

The picture is drawn by ``flow/layout_picture.py`` from the final DEF.
