Runs
====

Timing is setup at the slow corner with ideal clocks until the clock tree is
built. Hold is then the worst hold slack before hold repair. From the clock
tree on, clocks are propagated and hold is the worst of both corners after
repair.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
   * - ``synthesis-1``
     - synthesis
     -
     -
     -
     -
     -
     - 9,020 um2
   * - ``placement-1``
     - detailed placement
     - -15.4 ps
     - -2.0 ns
     - -12.3 ps
     - not run
     - not run
     - 10,584 um2
   * - ``placement-2``
     - detailed placement
     - -1.3 ps
     - -1.3 ps
     - -12.4 ps
     - not run
     - not run
     - 10,549 um2
   * - ``placement-3``
     - detailed placement
     - -4.9 ps
     - -60.2 ps
     - -12.3 ps
     - not run
     - not run
     - 9,726 um2
   * - ``placement-4``
     - detailed placement
     - -11.4 ps
     - -18.5 ps
     - -10.4 ps
     - not run
     - not run
     - 8,956 um2
   * - ``clock-tree-1``
     - clock tree, hold repair
     - -1.6 ps
     - -1.6 ps
     - -42.8 ps
     - not run
     - not run
     - 10,785 um2
   * - ``global-route-1``
     - global routing
     - -116.4 ps
     - -81.1 ns
     - -29.4 ps
     - 0
     - not run
     - 10,869 um2
   * - ``route-1``
     - detailed routing, first iteration
     -
     -
     -
     - 0
     - 8,296 at 70% of the first iteration
     - 10,869 um2
   * - ``placement-5``
     - detailed placement
     - +45.5 ps
     - 0
     - -12.1 ps
     - not run
     - not run
     - 9,098 um2
   * - ``clock-tree-2``
     - clock tree, hold repair
     - -0.9 ps
     - -1.9 ps
     - +6.6 ps
     - not run
     - not run
     - 10,903 um2
   * - ``global-route-2``
     - global routing, first route (stopped in hold repair)
     - -226.1 ps
     - -177.1 ns
     - -85.4 ps
     - 0
     - not run
     - 10,903 um2
   * - ``placement-6``
     - detailed placement
     - +27.8 ps
     - 0
     - -12.7 ps
     - not run
     - not run
     - 9,125 um2
   * - ``clock-tree-3``
     - clock tree, hold repair
     - -0.3 ps
     - -0.3 ps
     - +7.8 ps
     - not run
     - not run
     - 10,889 um2
   * - ``global-route-3``
     - global routing, repair, second route
     - -97.9 ps
     - -23.4 ns
     - -23.6 ps
     - 0
     - not run
     - 11,000 um2
   * - ``route-2``
     - detailed routing (database lost when fill failed)
     -
     -
     -
     - 0
     - 0 after 74 minutes
     - 11,000 um2
   * - ``route-3``
     - detailed routing, extraction, GDS
     - -88.5 ps
     - -28.5 ns
     - -39.3 ps
     - 0
     - 0
     - 11,000 um2
   * - ``signoff-0``
     - sign-off checks on the layout of ``route-3``
     - -88.5 ps
     - -24.6 ns
     - -39.3 ps
     -
     - 32,350 router markers, patches lost
     - 11,000 um2
   * - ``global-route-4``
     - second pass, global routing
     - -33.8 ps
     - -3.6 ns
     - -28.5 ps
     - 0
     - not run
     - 11,511 um2
   * - ``route-4``
     - second pass, detailed routing, SLVT swaps, GDS
     - +9.2 ps
     - 0
     - -38.1 ps
     - 0
     - 0
     - 11,511 um2
   * - ``signoff-1``
     - sign-off run on ``route-4``, verdict OPEN
     - +9.2 ps
     - 0
     - -38.1 ps
     -
     - routing, DRC and LVS pass
     - 11,511 um2
   * - ``global-route-5``
     - global routing on the tree of ``clock-tree-3``, by hand
     - -78.7 ps
     - -2.2 ns
     - -34.0 ps
     - 0
     - not run
     - 10,415 um2
   * - ``global-route-6``
     - third pass, global routing (macro taps at the pins)
     - -40.9 ps
     - -4.6 ns
     - -102.8 ps
     - 0
     - stopped
     - 10,440 um2
   * - ``global-route-7``
     - third pass, global routing (macro taps by their feed)
     - -20.5 ps
     - -0.2 ns
     - -8.4 ps
     - 0
     - not run
     - 10,439 um2
   * - ``route-5``
     - third pass, detailed routing, SLVT swaps, GDS
     - +4.5 ps
     - 0
     - -7.4 ps
     - 0
     - 0
     - 10,439 um2
   * - ``signoff-2``
     - sign-off run on ``route-5``, verdict OPEN
     - +4.5 ps
     - 0
     - -7.4 ps
     -
     - routing, DRC and LVS pass
     - 10,439 um2
   * - ``route-6``
     - repair and rerouting of the whole die on ``route-5``'s routing, stopped
     - not reached
     -
     -
     -
     - 4,809 after four passes
     -
   * - ``route-7``
     - three rounds of repair and whole-die rerouting on ``route-5``'s routing, GDS
     - +2.9 ps
     - 0
     - +9.8 ps
     - 0
     - 0
     - 10,462 um2
   * - ``signoff-4``
     - sign-off run on ``route-7``, verdict OPEN (ir, a tool row)
     - +2.9 ps
     - 0
     - +9.8 ps
     -
     - routing, DRC and LVS pass
     - 10,462 um2
   * - ``route-eco-4``
     - the ECO on ``route-7``: edit, repair and whole-die rerouting, two rounds, GDS
     - +4.3 ps
     - 0
     - +10.0 ps
     - 0
     - 0
     - 10,465 um2
   * - ``signoff-eco-3``
     - sign-off run on ``route-eco-4``, verdict OPEN (ir, a tool row)
     - +4.3 ps
     - 0
     - +10.0 ps
     -
     - routing, DRC and LVS pass
     - 10,465 um2
   * - ``route-8``
     - a fourth round on ``route-7``: the taps of one register file moved later, GDS
     - +2.9 ps
     - 0
     - +9.8 ps
     - 0
     - 0
     - 10,462 um2
   * - ``signoff-5``
     - sign-off run on ``route-8``, verdict OPEN (ir, a tool row)
     - +2.9 ps
     - 0
     - +9.8 ps
     -
     - routing, DRC and LVS pass
     - 10,462 um2
   * - ``route-eco-5``
     - the ECO on ``route-8``: edit, repair and whole-die rerouting, two rounds, GDS
     - +3.2 ps
     - 0
     - +10.0 ps
     - 0
     - 0
     - 10,466 um2
   * - ``signoff-eco-4``
     - sign-off run on ``route-eco-5``, verdict FAIL (rtl, not reproduced)
     - +3.2 ps
     - 0
     - +10.0 ps
     -
     - routing, DRC and LVS pass
     - 10,466 um2
   * - ``signoff-eco-5``
     - sign-off run on ``route-eco-5`` again, verdict OPEN (ir, a tool row)
     - +3.2 ps
     - 0
     - +10.0 ps
     -
     - routing, DRC and LVS pass
     - 10,466 um2
   * - ``clean-1``
     - the flow from a fresh clone, to the final database; clock slew fails at TT
     - +1.1 ps
     -
     - +10.0 ps
     - 0
     -
     - 10,473 um2
   * - ``route-9``
     - the whole flow in an empty build folder, rounds reading their own clock slew, final swaps near failing setup, GDS
     - +8.3 ps
     - 0
     - +5.9 ps
     - 0
     - 0
     - 10,456 um2
   * - ``signoff-6``
     - sign-off run on ``route-9`` before the final swaps, verdict FAIL (setup -2.6 ps on one path)
     - -2.6 ps
     - -2.6 ps
     - +5.9 ps
     -
     - routing, DRC and LVS pass
     - 10,456 um2
   * - ``signoff-7``
     - sign-off run on ``route-9``, verdict OPEN (ir, a tool row)
     - +0.5 ps
     - 0
     - +5.9 ps
     -
     - routing, DRC and LVS pass
     - 10,456 um2
   * - ``route-eco-6``
     - the ECO on ``route-9``: edit, repair and whole-die rerouting, two rounds, final swaps, GDS
     - +9.8 ps
     - 0
     - +5.9 ps
     - 0
     - 0
     - 10,460 um2
   * - ``signoff-eco-6``
     - sign-off run on ``route-eco-6``, verdict OPEN (ir, a tool row)
     - +1.7 ps
     - 0
     - +5.9 ps
     -
     - routing, DRC and LVS pass
     - 10,460 um2
   * - ``views-4``
     - hand-off views of ``route-9`` and ``route-eco-6``, written and read back
     -
     -
     -
     -
     -
     -
   * - ``power-lock-1``
     - sign-off's power and ir on ``route-9`` and ``route-eco-6`` under the new lock: stopped by the command (tool rows); own drop at Liberty macro power VSS 2.94%
     -
     -
     -
     -
     -
     -
   * - ``correlation-1``
     - the flow's final timing against ``signoff-7`` per path group: 9.06 ps apart, within 0.77 ps once the parasitics are read first
     -
     -
     -
     -
     -
     -
   * - ``route-10``
     - the whole flow from the floorplan with the tree and round rules found by query, GDS
     - +8.3 ps
     - 0
     - +1.1 ps
     - 0
     - 0
     - 10,447 um2
   * - ``signoff-8``
     - sign-off run on ``route-10``, verdict OPEN (power and ir, tool rows); own checks check-ir and correlate fail
     - +8.3 ps
     - 0
     - +1.1 ps
     -
     - routing, DRC and LVS pass
     - 10,447 um2
   * - ``route-eco-7``
     - the ECO on ``route-10`` in the ECO branch of ``make signoff``; its sign-off ``signoff-eco-7`` OPEN on the power and ir tool rows
     - +13.3 ps
     - 0
     - +2.6 ps
     - 0
     - 0
     -
   * - ``power-lock-2``
     - sign-off's power and ir on ``route-9`` tried again: signoff 1.6d stops in the same place (tool rows)
     -
     -
     -
     -
     -
     -
   * - ``correlation-2``
     - the flow's final timing of ``route-10`` against ``signoff-8`` with the budgets counted from sign-off's picks at each corner: every group within 0.00 ps
     -
     -
     -
     -
     -
     -
   * - ``taps-ir-1``
     - drop at the register files' Liberty power with the pin-end taps 5.4 um into their channels, on a copy of ``route-10``: VSS 3.39% to 2.95%
     -
     -
     -
     -
     -
     -
   * - ``route-11``
     - the flow of ``clean-2``: a fresh clone of 29be64a, from synthesis to the GDS in one ``make signoff``
     - +6.7 ps
     - 0
     - -4.4 ps
     - 0
     - 0
     - 10,472 um2
   * - ``signoff-9``
     - sign-off run on ``route-11`` in the frozen branch of ``clean-2``, verdict FAIL (hold -4.4 ps at FF at two endpoints, slew over at two pins at SS); own checks all pass
     - +9.2 ps
     - 0
     - -4.4 ps
     -
     - routing, DRC and LVS pass
     - 10,472 um2
   * - ``hold-slew-1``
     - causes of ``signoff-9``'s two misses, and a trial round with the changed rules on ``route-11``: hold +2.6 ps at FF, no slew miss, before rerouting
     -
     -
     -
     -
     -
     -
   * - ``clean-2``
     - one ``make signoff`` from a fresh clone of 29be64a: ``route-11`` and ``signoff-9``; its ECO branch's router killed for memory by a trial router run beside it
     -
     -
     -
     -
     -
     -
   * - ``route-eco-8``
     - the ECO on ``route-11``, the ECO branch's commands run again by hand in ``clean-2``'s folder
     - +6.0 ps
     - 0
     - -2.3 ps
     - 0
     - 0
     -
   * - ``signoff-eco-8``
     - sign-off run on ``route-eco-8``, verdict FAIL (hold -2.3 ps at FF and two slew pins, both inherited from ``route-11``); frozen passes
     - +8.6 ps
     - 0
     - -2.3 ps
     -
     - routing, DRC and LVS pass
     - 10,475 um2
   * - ``power-lock-3``
     - sign-off's power and ir on ``route-11`` tried again: signoff 1.6d stops in the same place (tool rows)
     -
     -
     -
     -
     -
     -
   * - ``clean-3``
     - ``make signoff`` from a fresh clone of d84efe0: stopped in the first round on a Tcl error, resumed in the same folder at 4e40334, stopped in the third round with hold at -2.0 ps at FF after the second; no final database
     - -67.4 ps
     -
     - -2.0 ps
     - 0
     - 0
     -
   * - ``hold-slew-2``
     - cause of ``clean-3``'s hold miss (a load 0.5 ps short of the setup slack for its delay cell), and trial rounds with setup recovery and net splitting: hold +6.9 ps at FF before rerouting
     -
     -
     -
     -
     -
     -
   * - ``route-13``
     - the rounds of commit 165017a on ``clean-3``'s detailed routing (not a clean run), to the final database
     - +9.3 ps
     - 0
     - +10.0 ps
     - 0
     - 0
     -
   * - ``signoff-10``
     - sign-off's slack and electrical checks only, on ``route-13``'s second-round database: hold and slew pass, setup +0.6 ps, one pin 0.19 fF over its capacitance limit
     - +0.6 ps
     -
     - +9.5 ps
     -
     -
     -
   * - ``signoff-11``
     - full sign-off run on ``route-13``'s final database, verdict FAIL (one pin 0.19 fF over its capacitance limit); slack passes at every corner; own checks run (scan-shift, check-layout, check-ir, correlate) pass
     - +12.7 ps
     - 0
     - +10.0 ps
     -
     - routing, DRC and LVS pass
     - 10,455 um2
   * - ``power-lock-4``
     - sign-off's power and ir on ``route-13`` tried again: signoff 1.6d stops in the same place (tool rows)
     -
     -
     -
     -
     -
     -
   * - ``clean-4``
     - ``make signoff`` from a fresh clone of 8285ac3, one invocation: frozen flow ``route-14``, sign-off ``signoff-12`` (FAIL: 71 open nets), ECO ``route-eco-9`` and ``signoff-eco-9``
     - +1.7 ps
     - 0
     - +9.6 ps
     - 0
     - 0
     - 10,454 um2
   * - ``route-14``
     - the frozen flow of ``clean-4``: four rounds; the fourth swapped 34 cells to SLVT and left their 71 nets without wires, the router not run
     - +1.7 ps
     - 0
     - +9.6 ps
     - 0
     - 0
     - 10,454 um2
   * - ``signoff-12``
     - sign-off of ``route-14`` in ``clean-4``, verdict FAIL: routing, lvs and parasitics on the 71 nets without wires; slack and electrical pass; own checks pass
     - +10.3 ps
     - 0
     - +9.6 ps
     -
     - routing and LVS fail (71 opens), DRC passes
     - 10,454 um2
   * - ``route-eco-9``
     - the ECO branch of ``clean-4`` on ``route-14``: two rounds, both rerouted on the whole die (the 71 nets routed too)
     - -0.6 ps
     - -2.5 ps
     - +9.6 ps
     - 0
     - 0
     - 10,459 um2
   * - ``signoff-eco-9``
     - sign-off of ``route-eco-9`` in ``clean-4``, verdict FAIL: setup -0.5 ps at SS at ``dr_aw_addr[13]``; every other check passes; own checks pass
     - -0.5 ps
     -
     - +9.6 ps
     -
     - routing, DRC and LVS pass
     - 10,459 um2
   * - ``route-15``
     - 28edb8b's rerouting and final stages on ``clean-4``'s fourth round (not a clean run): the 71 nets routed
     - +0.5 ps
     - 0
     - +9.0 ps
     - 0
     - 0
     - 10,454 um2
   * - ``signoff-13``
     - sign-off of ``route-15``, verdict OPEN: every check passes but power and ir (tool rows); setup +0.5 ps at SS
     - +0.5 ps
     -
     - +9.0 ps
     -
     - routing, DRC and LVS pass
     - 10,454 um2
   * - ``power-lock-5``
     - sign-off's power and ir on ``route-14`` tried again: signoff 1.6d stops in the same place (tool rows)
     -
     -
     -
     -
     -
     -
   * - ``repeat-1``
     - stage databases of ``clean-5`` and ``clean-4`` compared, and placement, tree and global routing run twice: placement's mirroring did not repeat in the stage's process; run in a process of its own, the three stages repeat
     -
     -
     -
     -
     -
     -
   * - ``clean-5``
     - ``make signoff`` from a fresh clone of b6d6798, one invocation: frozen flow ``route-16``, sign-off ``signoff-14``, ECO ``route-eco-10`` and ``signoff-eco-10``; both OPEN on the power and ir tool rows only
     - -1.4 ps (scan-enable pins; sign-off +12.0 ps)
     - -7.2 ps
     - +7.2 ps
     - 0
     - 0
     - 10,464 um2
   * - ``route-16``
     - the frozen flow of ``clean-5``: four rounds, each rerouted; the flow's failing endpoints after round 1 are all scan-enable pins
     - -1.4 ps
     - -7.2 ps
     - +7.2 ps
     - 0
     - 0
     - 10,464 um2
   * - ``signoff-14``
     - sign-off of ``route-16`` in ``clean-5``, verdict OPEN: every check passes but power and ir (tool rows); own checks pass
     - +12.0 ps
     - 0
     - +7.2 ps
     -
     - routing, DRC and LVS pass
     - 10,464 um2
   * - ``route-eco-10``
     - the ECO branch of ``clean-5`` on ``route-16``: two rounds, both rerouted on the whole die
     - -1.8 ps (scan-enable pins; sign-off +10.6 ps)
     - -11.2 ps
     - +10.0 ps
     - 0
     - 0
     - 10,468 um2
   * - ``signoff-eco-10``
     - sign-off of ``route-eco-10`` in ``clean-5``, verdict OPEN: every check passes but power and ir (tool rows), the frozen-layout check among them; own checks pass
     - +10.6 ps
     - 0
     - +10.0 ps
     -
     - routing, DRC and LVS pass
     - 10,468 um2
   * - ``relocate-1``
     - trial round on ``route-15``'s fourth round with a rule that moves buffers placed away from their loads, rerouted: ``dr_aw_addr[13]`` from +0.5 to +47.4 ps; not in the flow
     - +1.4 ps (scan-enable pins; +6.1 ps elsewhere)
     -
     - +10.0 ps
     -
     - 0
     -
   * - ``old-rtl-1``
     - global routing of the RTL of 7e26982 with the flow of 4168b8e, an experiment beside ``route-17``
     - -59.4 ps (scan-enable pins only)
     -
     - -23.8 ps
     - 0
     -
     -
   * - ``route-17``
     - ``make final`` at 4168b8e, the first layout of the RTL of 57ad1be; stopped in the first repair round: the command FIFO and the line table were placed 100 um apart
     - -126.1 ps after detailed routing (global routing -140.9 ps)
     - -25.9 ns
     - -80.4 ps
     - 0
     - 0
     -
   * - ``power-lock-6``
     - sign-off's power and ir on ``route-17``'s routed database tried again: signoff 1.6d stops in the same place (tool rows)
     -
     -
     -
     -
     -
     -
   * - ``region-1``
     - experiment on the RTL of ``route-17``: the decision's registers in an exclusive region under the inner corner; placed around the corner, but global routing had not converged after an hour; not in the flow
     -
     -
     -
     - not converged
     -
     -
   * - ``seed-1``
     - experiments through global routing on the RTL of ``route-17``: the exclusive box seeds a first global placement and is released for a second; scan_en and test_mode held low during global placement; run ``b2`` into the flow
     - -41.4 ps (``b2``, global routing)
     - -0.8 ns
     - -10.4 ps
     - 0
     -
     -
   * - ``route-18``
     - ``make final`` at e21a29c from ``seed-1``'s ``b2``, resumed in a second working session at round 3's reroute; final database, every failing endpoint in the flow's reading a scan-enable pin
     - -33.1 ps (scan-enable pins only); -81.2 ps after detailed routing
     - -0.46 ns
     - +10.1 ps
     - 0
     - 0
     - 10,723 um2
   * - ``signoff-15``
     - sign-off of ``route-18`` with the corrected limits, verdict PASS: every check passes, power and ir among them (104.7 mW; VDD 1.72%, VSS 2.88%); own checks pass
     - +14.0 ps
     - 0
     - +10.1 ps
     -
     - routing, DRC and LVS pass
     - 10,723 um2
   * - ``route-eco-11``
     - the ECO build on ``route-18``: the edit and a second round, both rerouted on the whole die
     - -37.0 ps (scan-enable pins only)
     - -0.58 ns
     - +8.8 ps
     - 0
     - 0
     - 10,730 um2
   * - ``signoff-eco-11``
     - sign-off of ``route-eco-11``, verdict PASS: every check passes, the frozen-layout check, power and ir among them; own checks pass
     - +13.0 ps
     - 0
     - +8.8 ps
     -
     - routing, DRC and LVS pass
     - 10,730 um2
   * - ``rebuild-1``
     - a fresh clone through detailed routing and the first repair round: every stage database equal to ``route-18``'s; stopped in that round's reroute
     - -41.4 ps (global routing)
     - -0.8 ns
     - -10.4 ps
     - 0
     -
     -
   * - ``release-1``
     - ``signoff run --release`` on ``route-18`` and ``route-eco-11``: both SIGNOFF PASS, the record of each within 2% of runs/signoff.csv
     - +14.0 ps, +13.0 ps
     - 0
     - +10.1 ps, +8.8 ps
     -
     - routing, DRC and LVS pass
     -
   * - ``clean-6``
     - one ``make signoff`` from a fresh clone of 9b97d31: the tree stage's mirroring did not repeat, so the layout differs from ``route-18``; frozen sign-off SIGNOFF PASS (28 checks), own check ``check-ir`` fails at Liberty register-file power (VSS 3.01%); the ECO branch did not finish
     - +8.9 ps
     - 0
     - +10.0 ps
     - 0
     - routing, DRC and LVS pass
     - 10,702 um2
