correlation-1
=============

The flow's final reading against sign-off's, on ``route-9``'s final database
and ``signoff-7``'s timing of it (``make correlate``, 73 s on 4 threads). Each
group's worst endpoint is taken on both sides, setup at SS and hold at FF. The
SPEF files of the two sides differ only in their date line, and the derates,
libraries and the data and capture paths agree to 0.001 ps.

Cause
-----

The routed stages read the constraints before the extracted parasitics. The
port budgets count from the register nearest the mean clock arrival, picked
when the constraints are read, so the flow picked it on an unannotated tree.
Without parasitics the ``clk`` mean at the slow corner is 277.5 ps, and
``u_merge.desc_be[192]`` was picked. Extracted, that register arrives at
416.2 ps late at SS, 9.06 ps before sign-off's own pick
(``u_merge.desc_be[132]``, 425.25 ps). Input paths therefore read 9.06 ps
better than in sign-off at SS, outputs 9.06 ps worse, and input hold at FF
6.86 ps worse. ``hclk`` moved the same way, by 3.28 ps on AHB setup. This is
how ``signoff-6`` failed an input path by 2.6 ps that the flow had read at
+0.7 ps.

The repair rounds, their rerouting stage and the final stage now read the
SPEF first. The flow then picks ``u_merge.desc_be[393]``, which is 0.10 ps
later than sign-off's pick at SS and 0.77 ps earlier than sign-off's FF pick
at FF. One reference register serves both corners in the flow's session, so
that residue remains. The tree stage still reads the constraints ahead of its
wire estimates.

.. list-table:: worst slack in ps, flow against ``signoff-7``
   :header-rows: 1

   * - group
     - check
     - flow, old order
     - flow, new order
     - sign-off
   * - TL
     - setup SS
     - 9.52
     - 0.35
     - 0.46
   * - TL
     - hold FF
     - 10.42
     - 16.51
     - 17.28
   * - AXI4
     - setup SS
     - 48.02
     - 38.86
     - 38.96
   * - AXI4
     - hold FF
     - 10.02
     - 16.10
     - 16.87
   * - AHB
     - setup SS
     - 1019.88
     - 1016.61
     - 1016.61
   * - AHB
     - hold FF
     - 12.27
     - 13.67
     - 13.98
   * - register to register, ``clk``
     - setup SS and hold FF
     - 8.26 and 5.95
     - 8.26 and 5.95
     - 8.26 and 5.95
   * - register to register, ``hclk``
     - setup SS and hold FF
     - 2093.73 and 11.65
     - 2093.73 and 11.65
     - 2093.73 and 11.65
   * - register file pins
     - setup SS and hold FF
     - 17.92 and 10.48
     - 17.92 and 10.48
     - 17.92 and 10.48
   * - clock gate enables
     - setup SS and hold FF
     - 76.83 and 73.68
     - 76.83 and 73.68
     - 76.83 and 73.68
   * - scan inputs
     - setup SS
     - 505.21
     - 496.05
     - 496.15
   * - scan inputs
     - hold FF
     - 11.18
     - 17.26
     - 18.03

With the old order the check fails on seven group checks. With the new order
every group agrees within 0.77 ps, and it passes at its 2 ps limit. It also
failed as expected at a 0.5 ps limit and on a database that sign-off had not
timed.

Not compared
------------

The flow leaves ``scan_en`` and ``test_mode`` free, which sign-off's functional
mode holds at 0. Paths from them (worst ``axi_wdata[24]`` SE at 13.96 ps) are
listed as held. A group is judged by its worst endpoint only, because sign-off's
table holds one path an endpoint. Shift mode and the typical corner were not
correlated.
