relocate-1
==========

A trial of a repair rule for the worst setup path of ``route-15``, whose long
stage is a BUFx24 repeater (``wire13372``) placed north of all 19 of its loads
(``route-15``). Not a clean run and not in the flow: a copy of the sources at
commit b6d6798 with the rule below added after the SLVT repair of
flow/repair_routed.tcl, and ``legalize_changed`` changed to leave a moved cell
unlocked, run as one repair round (3 threads) on ``route-15``'s rerouted
fourth-round database, then the rerouting stage (flow/reroute.tcl, 4 threads).

The rule, as run: buffers on paths within 10 ps of setup at SS, scan-enable
endpoints left out, that stand 5 um or more outside their loads' bounding box,
or 10 um or more from their loads' median point, are tried at three places:
the loads' median point, the nearest point of their bounding box, and midway
between the median point and the buffer's driver. Each place is timed on
placement-estimated parasitics for the whole die (the same model for every
place), by the worst setup slack through the buffer's driver; a buffer moves
where that gains 2 ps or more with its loads' hold slack at 10 ps or more. The
extracted parasitics are read again afterwards, and the moved buffers' nets
are rerouted with the round's other nets.

Trial round: 30 buffers on paths within 10 ps, 15 tried, 2 moved:
``wire13372`` 38.0 um to its loads' median point (57.4 to 69.3 ps through its
driver on the estimate) and ``rebuffer13357`` 5.7 um (102.4 to 105.2 ps). The
round's hold repair also added 19 delay cells; no SLVT swap. 61 nets were
rerouted (42 touched, 19 without wires after the global route), to 0
violations. The round took 21 minutes, against about 4 for a round without
the rule; the difference is the whole-die estimates, one for each place
tried and one after each buffer.

Flow readings on the extracted parasitics after rerouting (the flow and
sign-off agree within 0.01 ps per path group on the same database,
``make correlate`` in ``clean-5``):

.. list-table::
   :header-rows: 1

   * - endpoint
     - ``route-15`` fourth round, rerouted
     - trial, rerouted
   * - ``dr_aw_addr[13]`` (setup at SS)
     - +0.5 ps
     - +47.4 ps
   * - worst endpoint other than scan-enable pins (setup at SS)
     - +0.5 ps (``dr_aw_addr[13]``)
     - +6.1 ps (``u_ingress.in_entry[140]``)
   * - worst scan-enable pin (setup at SS, the flow's own timing only)
     - not read
     - +1.4 ps
   * - hold at FF
     - +9.0 ps
     - +10.0 ps

One move of one repeater took the path from +0.5 to +47.4 ps. The final
stage, GDS and sign-off were not run on the trial, and the rule has not been
run in a clean build. Before it enters the flow it needs a cheaper timing of
each place than a whole-die estimate, and a run in each of the four rounds.
