route-eco-7
===========

The ECO branch of the ``make signoff`` run of ``signoff-8``: ``make
eco-source eco-final`` on 8 threads (``ECO_FLOW_THREADS``), on the final
database of ``route-10``, beside the frozen version's sign-off. It took 54
minutes from the ECO synthesis to the GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - edit and its repair
     - 46 cells added, 49 spares reused, 17 removed, 19 resized; 186 nets to reroute
   * - first rerouting
     - 1,292, 74, 27 and 0 violations; changed registers +37.2 ps of setup and +37.1 ps of hold at SS
   * - second round
     - 10 delay cells, 25 nets; 72, 6 and 0 violations
   * - after routing
     - setup +5.5 ps at SS, hold +2.6 ps at FF, no slew or capacitance miss
   * - final stage
     - 40 SLVT swaps within 8 ps; setup +8.9 ps at SS, hold +2.6 ps at FF; 65,231 cells

Sign-off (signoff-eco-7)
------------------------

``signoff run signoff/lpcb_eco.toml -j 4 --record`` on this database, in the
same branch, took 31 minutes. The lock was compared here.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 603 s
   PASS  slack        42 of 42 items passed, 790 s
   PASS  clocks       16 of 16 items passed, 1587 s
   PASS  drc          3 of 3 items passed, 1788 s
   PASS  rtl          6 of 6 items passed, 1798 s
   SIGNOFF OPEN lpcb_eco (not signed off): 27 passed; open: power, ir; not applicable: antenna, rebuilt, levels, faults, record

Setup is +13.3 ps at SS (``tl_cmd_flit[145]`` into ``u_ingress.in_entry[140]``),
+170.6 ps at TT and +243.2 ps at FF; hold is +2.6 ps at FF, at the same
``dr_aw_addr[11]`` path as the frozen version. Port skew is 46.8 ps and clock
slew 54.7 ps at TT. The flow read setup at +8.9 ps, 4.4 ps below sign-off on
that input path, the same reference-register offset as in ``signoff-8``.
The ECO's own checks were still running when this record was written and are
not recorded.
