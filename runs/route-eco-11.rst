route-eco-11
============

``make eco-source eco-final FLOW_THREADS=8`` on the final database of
``route-18``, started at 23:51 beside the frozen version's sign-off
(``signoff-15``), the same two steps that ``make signoff`` runs in its ECO
branch. It took 71 minutes from the netlist edit to the GDS. The edit was
generated again from the frozen netlist of ``route-18`` and the ECO version's
synthesis: 7 registers (2 new), 82 cells to build, 15 frozen cells dead.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - edit and its repair
     - 40 cells added, 44 spares reused, 19 removed (the 15 dead cells and 4 placement buffers on their nets), 5 resized; 163 nets to reroute
   * - first rerouting (29 min)
     - 955, 37, 26, 4, 4 and 0 violations; setup -33.7 ps at SS (45 scan-enable pins), hold +7.9 ps at FF; one pin over its load limit (``_80340_/Y``, 25.6 fF against 23.04, the edit's added loads); changed registers +71.2 ps of setup and +38.8 ps of hold at SS
   * - second round
     - the overloaded driver's farther loads split behind a buffer; 68 delay cells, 113 nets
   * - second rerouting (19 min)
     - 124, 4 and 0 violations
   * - final stage
     - setup -37.0 ps at SS (46 endpoints, all scan-enable pins), hold +8.8 ps at FF, no slew or capacitance miss; 68,023 cells

The 46 failing endpoints were read in a separate session on the final
database and its parasitics, as for ``route-18``; every one is a scan-enable
pin, which the flow times at the functional clock and sign-off does not.

The removed cells' names and the two renamed spare flops are the ``[frozen]``
exceptions of the ECO configuration, taken from the repair log of this run.

Sign-off (signoff-eco-11)
-------------------------

``signoff run signoff/lpcb_eco.toml -j 4 --record`` on this database took 33
minutes, followed by ``make own-checks OWN_VERSION=eco`` and ``make views
VIEWS_VERSION=eco``. The lock was compared here.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 922 s
   PASS  slack        42 of 42 items passed, 981 s
   PASS  bench        16 of 16 items passed, 990 s
   PASS  power        4 of 4 items passed, 1440 s
   PASS  ir           2 of 2 items passed, 1755 s
   SIGNOFF PASS lpcb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - signoff-eco-10 (``route-eco-10``)
     - signoff-eco-11
   * - setup at SS, TT, FF (func)
     - +10.6, +168.6, +243.8 ps
     - +13.0, +168.7, +241.7 ps
   * - hold at FF, TT, SS
     - +10.0, +16.9, +18.3 ps
     - +8.8, +17.3, +26.4 ps
   * - port skew at SS, clock slew at TT
     - 53.2 ps, 53.4 ps
     - 53.0 ps, 54.1 ps
   * - power at TT on the workload
     - stopped by the command
     - 104.8 mW
   * - static drop (limit 3%)
     - not run
     - VDD 1.72%, VSS 2.88%
   * - placed cells
     - 65,360
     - 68,023

The worst setup path is the frozen version's, ``u_merge.s1_hash[8]`` into
``u_cmd_queue.u_ram_low``, 1.0 ps below ``signoff-15``. The worst hold path
at FF is ``u_ingress.dat_in_flit[223]`` to ``u_ingress.dat_slot[1247]``,
+8.8 ps. The frozen-layout check finds no change to the pins, their order,
the outline or the placement other than the listed cells, and every listed
name matches a change.
