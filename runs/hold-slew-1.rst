hold-slew-1
===========

Why the final database of ``route-11`` (the clean run ``clean-2``) misses hold
by 4.4 ps at FF and the input slew limit at two pins, and the change to the
repair rounds that the commit adding this record makes. Read from the stage logs of
``route-11`` and from one trial round run by hand, with the changed scripts,
on its last routed database.

Hold
----

The first round inserted six clock-slew buffers, one of them ahead of 11
registers of the ``u_merge.aw_clk`` gated tree (``dr_aw_addr``). Their clock
came later, and the second round began at -34.2 ps of hold at FF on five
endpoints. It inserted 13 delay cells and left -4.4 ps at
``dr_aw_addr[11]`` (from ``u_ingress.mem_high_mask[11]``), because the rounds
gave a delay cell only to a load with at least 60 ps of setup slack at SS, and
that load had 46.2 ps. Rounds three and four read the same and changed
nothing. Sign-off (``signoff-9``) reads the same -4.4 ps.

The fixed floor was wrong both ways. The delay cells' median delay at SS on
``route-11``'s final database, over every instance, is:

.. list-table::
   :header-rows: 1

   * - cell
     - instances
     - SS, median
     - FF, median
   * - HB1xp67
     - 1,175
     - 32.8 ps
     - 14.0 ps
   * - HB2xp67
     - 100
     - 44.7 ps
     - 18.8 ps
   * - HB4xp67
     - 2,848
     - 70.0 ps
     - 32.6 ps

One HB1xp67 would have fitted into 46.2 ps, and an HB4xp67 (70 ps) could be
put on a load with 60 ps. Now a load takes the cell its hold need calls for, or
the strongest weaker one, only where its setup slack at SS covers that cell's
delay there and 10 ps more (``hold_setup_reserve``), and loads are grouped per
net and cell, so that a group never takes a cell that one of its loads can't
afford. The same rule serves the ECO's repair of its own nets, which had a
floor of 20 ps.

Input slew
----------

Sign-off fails slew at SS on two pins, ``place8546/A`` at 336.0 ps and
``place8544/A`` at 323.7 ps, against the libraries' 320 ps. Each is the only
load of an AO32x1 at the end of 41 um of wire (23 fF). The rounds' electrical
repair runs with no estimated parasitics (EST-0027, the wire-load model) and
did not see the wire, and the rule that sizes a driver whose loads see over
300 ps at SS on the extracted wires took only flops. It now takes every
driver of a signal net: a flop steps up its drive in its own family, and any
other cell takes its SLVT twin, or a larger SLVT cell of the same function.

Trial
-----

``flow/repair_routed.tcl`` with the changed scripts, on 4 threads, on the
routed database of ``route-11``'s fourth round:

.. code-block:: text

   eco before, slow: setup 6.7 ps (0 endpoints), hold 22.4 ps (0 endpoints), 2 slew, 0 capacitance, 0 fanout
   eco before, fast: setup 251.2 ps (0 endpoints), hold -4.4 ps (2 endpoints), 0 slew, 0 capacitance, 0 fanout
   slow drivers: _74290_ from AO32x1_ASAP7_75t_L to AO32x1_ASAP7_75t_SL, place8546 saw 336.0 ps
   slow drivers: _74298_ from AO32x1_ASAP7_75t_L to AO32x1_ASAP7_75t_SL, place8544 saw 323.7 ps
   slow drivers: 6 drivers over 300 ps at the slow corner, 6 resized
   hold round 0: 4 nets and cells
   hold: 4 delay cells, 7 failing loads left for lack of setup slack, 0 ports or nets refused
   eco before routing, slow: setup 6.7 ps (0 endpoints), hold 22.4 ps (0 endpoints), 0 slew, 0 capacitance, 0 fanout
   eco before routing, fast: setup 251.2 ps (0 endpoints), hold 2.6 ps (0 endpoints), 0 slew, 0 capacitance, 0 fanout
   eco: 8 nets touched, 4 wires destroyed

The figures before routing are the round's own reading: the extracted wires
of the routed database, with placement estimates for the 8 touched nets. The
trial's rerouting was stopped unfinished, so no routed or sign-off figure
exists for it (see ``clean-2``), and the next clean run is the test. The seven
loads left are above 0 ps of hold and below the 10 ps margin.
