route-15
========

The rerouting and final stages of commit 28edb8b on ``clean-4``'s fourth-round
repair. This is not a clean run: a copy of the commit's sources, with
``clean-4``'s synthesis and third-round routed database copied in, and the
stages run by hand in it on 12 threads, after the ECO branch's routers had
finished:

- the fourth repair round (``flow/repair_routed.tcl``) on the third round's
  routed database, which repeated ``clean-4``'s round exactly (34 SLVT swaps,
  0 nets touched) and then wrote "71 more nets without wires after the global
  route, routed as touched";
- the rerouting stage (``flow/reroute.tcl``), which read "71 signal nets
  without wires before routing" and ran the router: 12 min, 0 violations,
  27.3 GB peak; after routing the flow read setup +0.5 ps at SS and hold
  +9.0 ps at FF;
- the final stage, which swapped 65 cells within 8 ps of setup to SLVT, and
  the GDS, by the commands of ``flow/flow.mk``;
- ``signoff run signoff/lpcb.toml -j 4`` (``signoff-13``).

.. code-block:: text

   SIGNOFF OPEN lpcb (not signed off): 26 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check passes but power and ir, which stay on their tool rows. The lock
check reads not applicable here: the copy had no locked limits beside it, so
nothing was compared.

.. list-table::
   :header-rows: 1

   * - item
     - signoff-13 (``route-15``)
   * - setup at SS, TT, FF (func)
     - **+0.5 ps** (``u_merge.stage_slot[2]`` to ``dr_aw_addr[13]``), +175.9, +246.3 ps
   * - hold at SS, TT, FF
     - +23.7, +17.4, +9.0 ps (``axi_rdata[64]`` to ``u_axi_master.r_data_q[64]``)
   * - slew, capacitance
     - no pin over; worst 297.7 ps against 320, 21.9 fF against 23.0
   * - port skew at SS, ``clk``; clock slew at TT
     - 57.8 ps (limit 58.8); 56.7 ps (limit 60)
   * - routing, DRC, LVS, parasitics
     - pass
   * - cells, SLVT
     - 65,274; 2,136

With the 71 nets routed, setup at ``dr_aw_addr[13]`` reads 9.8 ps less than
in ``signoff-12``, which timed those nets without parasitics. The frozen
version passes slack here by 0.5 ps, and the ECO version (``signoff-eco-9``)
misses by 0.5 ps on the same path: the rounds end with no setup margin on it.
The own checks and the views were not run on this database.

Placement of the worst setup path
---------------------------------

Read from ``route-15``'s final database (instance locations, lower-left
corners, in um). The path's long stage is the net of ``wire13372``, a BUFx24
repeater that the flow placed at (111.5, 65.1), fed by ``place7184``
(BUFx10) at (140.6, 67.2). Its 19 loads are all buffers, spread over x = 91
to 112 and y = 24 to 57, about 8 to 41 um south of it; the path's load
``place7177`` (BUFx24) is at (107.4, 35.6), and the path goes on through
``rebuffer13357`` (94.9, 35.1) and ``_71085_`` (91.8, 37.5) to ``place6355``
(88.3, 52.9) ahead of ``dr_aw_addr[13]``. The repeater stands north of every
one of its loads, so the fanned-out net carries the long wire: 82.8 ps in the
repeater into 47.6 fF, and 104.7 ps to and through ``place7177``. A repeater
moved toward its loads' centre, or the net split by the loads' position,
would put that wire on the single-load input net instead. Neither has been
tried.
