clean-4
=======

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 8285ac3,
with an empty build folder inside the clone, an empty HOME and the Makefile's
default thread counts (12 for the flow, 8 for the ECO build, 4 sign-off jobs),
started at 14:32 as one invocation. Nothing else routed beside it. Its frozen
flow is ``route-14`` and that flow's sign-off run ``signoff-12``; its ECO
branch is ``route-eco-9`` and ``signoff-eco-9``.

**Verdict of the frozen branch: SIGNOFF FAIL.** The fourth repair round swapped
34 cells to SLVT and touched no other cell. The incremental global route of that
round dropped the wires of the 71 nets on those cells, and the rerouting stage,
which skips the router when no net was touched, sent them to the GDS open.
Sign-off's routing, lvs and parasitics checks fail on those 71 nets; every other
check passes, with power and ir on their tool rows.

Stages
------

Stage times (minutes, from the stage databases' times): synthesis 0.7,
floorplan 1.0, global placement 7.1, detailed placement 3.3, tree 7.5, global
routing 13.9, detailed routing 78.6, then four rounds (below) and the final
stage 3.2; the final database was written at 17:46, 3 h 14 min after the start.

The tree stage did not print ``clean-3``'s lines, although synthesis wrote the
same netlist (same checksum) and global and detailed placement printed the same
reports: 63,983 cells against 63,949, setup +1.3 ps and hold +7.5 ps after the
tree against +2.8 and +4.2. So the flow repeats exactly up to the tree stage
only; a rebuild can differ from there on.

Rounds
------

Readings of each round's log on the extracted parasitics of the layout it
started from, and after its rerouting.

.. list-table::
   :header-rows: 1

   * - round
     - edits
     - after rerouting: setup at SS, hold at FF
   * - before round 1 (detailed routing)
     -
     - -40.1 ps (160 endpoints), -5.6 ps (2 endpoints); 73 slew pins at SS
   * - 1 (4.9 min, rerouting 19.4 min)
     - 3 clock-slew buffers, 15 slow drivers sized, 133 delay cells (8 cells sped up for them), 353 SLVT swaps; 346 nets rerouted
     - -26.4 ps (12 endpoints), -5.8 ps (2 endpoints)
   * - 2 (4.6 min, rerouting 19.6 min)
     - 1 driver sized, 38 delay cells (16 cells sped up), 129 SLVT swaps; 86 nets rerouted
     - -7.0 ps (1 endpoint, a clock gate's enable), +3.7 ps
   * - 3 (3.8 min, rerouting 18.7 min)
     - 3 delay cells, 25 SLVT swaps; 6 nets rerouted
     - -3.3 ps (1 endpoint), +10.0 ps
   * - 4 (4.0 min, rerouting stage 3.1 min)
     - 34 SLVT swaps, no other change; "0 nets touched", so the router was not run
     - +0.3 ps before routing, +10.0 ps

The capacitance rule of commit 209b7c5 found nothing to change in any round,
and no pin was over its capacitance limit at sign-off (below). The final stage
swapped cells within 8 ps of setup to SLVT and read setup +1.7 ps at SS and hold
+9.6 ps at FF: 65,274 cells, 10,454 um2, 59.2% of the L, SLVT 3.3%. Its layout
picture is ``runs/route-14.png``.

Cause of the open nets
----------------------

A script compared the databases of each stage (``read_db`` of each, signal nets
with two or more pins and no wire). The third round's rerouted database had
none; the fourth round's repair database had 71, and they are exactly the 71
signal nets on the 34 cells whose master changed in that round. An SLVT twin
has the same layout, so ``touched_nets`` leaves its nets out, but the
incremental global route (``global_route -end_incremental``) treats a net on a
changed instance as dirty and drops its wire. In rounds 1 to 3 the router ran
for other nets and routed these too; in round 4 nothing else changed, the
stage skipped the router, and the final stage extracted and wrote them without
wires.

Change (commit 28edb8b): after the global route, the repair stage adds every
signal net without a wire to its touched list; the rerouting stage runs the
router while any signal net has no wire, and fails the stage if one is still
without a wire after routing. On the same input, the changed repair stage wrote
"71 more nets without wires after the global route, routed as touched". The new
check was run once on a bad input: ``flow/reroute.tcl`` on this run's
fourth-round database, with the router replaced by a stub that routes nothing,
stopped with ``FLOW ERROR: 71 signal nets have no wire after routing, _03637_
_03638_ _03646_ _03771_ _04105_``. ``route-15`` runs the changed stages on this
run's fourth round.

Sign-off of the frozen branch (``signoff-12``)
----------------------------------------------

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 180 s
           fail opens: 71 of 66580 nets open: _03637_ (_66576_/A on M1 at 24.219 78.975 um does not reach _66282_/A), ...
   FAIL  parasitics   0 of 3 items passed, 803 s
           fail SS: 71 of 66508 loaded nets have no or partial parasitics (unrouted or open?): _03637_, _03638_, ...
   PASS  electrical   13 of 13 items passed, 800 s
   PASS  slack        42 of 42 items passed, 804 s
   FAIL  routing      5 of 6 items passed, 1083 s
           fail opens: 71 of 66578 signal nets open: ...
   SIGNOFF FAIL lpcb (not signed off): 23 passed; failed: routing, lvs, parasitics; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - signoff-12 (``route-14``, 71 nets without wires)
   * - setup at SS, TT, FF (func)
     - +10.3 ps, +175.7, +247.3 ps
   * - hold at SS, TT, FF (func and shift)
     - +23.2, +17.4, +9.6 ps
   * - slew, capacitance
     - no pin over at any corner
   * - port skew at SS, ``clk`` (limit 58.8 ps); clock slew at TT (limit 60 ps)
     - 58.1 ps; 56.7 ps
   * - DRC, equivalence, RTL, structure, crossings, bench, coverage, mutants, gatesim
     - pass

The slack figures count the 71 nets without parasitics, so they are not the
layout's. Worst setup path at SS (func), ending at a register behind the
``u_merge.aw_clk`` gate:

.. code-block:: text

   Startpoint: u_merge.stage_slot[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: dr_aw_addr[13]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     0.4552 ^ u_merge.stage_slot[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
     ... 30 cells, 25 of them SLVT ...
     1.4515 ^ dr_aw_addr[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1.5313 ^ dr_aw_addr[13]$_DFF_P_/CLK, then -35.0 ps uncertainty, -34.4 ps setup time
     0.0103   slack (MET)

Worst hold path at FF (func), through ``place10213``, whose output net is one
of the 71 without a wire:

.. code-block:: text

   Startpoint: u_merge.stage_index[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_merge.g_drain_entry[61].entry[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     0.2447 ^ u_merge.stage_index[0]$_DFF_P_/CLK
     0.3050 v u_merge.g_drain_entry[61].entry[0]$_DFF_P_/D (after _66145_, place10218, place10213)
     0.2955   data required time (clock 0.2838 behind the entry's clock gate, +8.0 ps uncertainty, +3.7 ps hold time)
     0.0096   slack (MET)

Own checks of the frozen branch
-------------------------------

``make own-checks`` in the same invocation, on the final database (with the 71
nets without wires), all pass:

- four-state: 26,712 samples, 0 control and 0 data misses.
- scan-shift: every chain shifts at its length (881 or 882 flops on ``clk``,
  88 on ``hclk``).
- check-layout: SLVT 2,143 of 65,274 cells (3.28%); ``clk`` spread 92.2 ps at
  SS (arrivals 299.8 to 451.1 ps) and 70.0 ps at FF; ``hclk`` 15.2 ps;
  register-file clock pins 20.4 to 23.5 ps at TT, 28.4 to 31.3 ps at SS.
- check-ir: VDD 1.36% and VSS 1.44% at the required macro power; VDD 2.03% and
  VSS 2.97% with the register files at their Liberty power (80.48 mW), the
  VSS worst at ``clkbuf_macro_5_1``.
- correlate: every group within 2.0 ps of ``signoff-12``.

None of the own checks looks for a net without a wire: check-layout counted
66,437 routed nets and passed. The rerouting stage's new check (above) is the
flow's own guard for it now; sign-off's routing, lvs and parasitics checks
found it here.

ECO branch (``route-eco-9``, ``signoff-eco-9``)
-----------------------------------------------

The ECO build started from ``route-14``'s final database, with its 71 nets
without wires, at 17:46, beside the frozen branch's sign-off. Its first round
(the functional edit: 7 changed registers, 46 cells added, 49 spares reused,
17 cells removed, 19 resized) touched 186 nets, and its rerouting ran the
router on the whole die, which routed the 71 nets as well. Its second round
(3 drivers sized, one driver over its capacitance limit split by the rule of
commit 209b7c5, 29 delay cells, no SLVT swap) touched 62 nets and was rerouted
too. The final stage swapped 15 cells to SLVT and read setup -0.6 ps at SS
and hold +9.6 ps at FF: 65,338 cells, 10,459 um2, SLVT 3.3%. Stage ends:
repair 17:50, rerouting 18:18, second repair 18:22, rerouting 18:48, final
18:53.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 934 s
           fail setup/func/SS: -0.000478 ns (at least 0), u_merge.stage_slot[2]$_DFF_P_/QN to dr_aw_addr[13]$_DFF_P_/D; 1 of 28708 endpoints miss, by 0.000478 ns in all
   PASS  lvs          7 of 7 items passed, 277 s
   PASS  routing      6 of 6 items passed, 835 s
   PASS  frozen       5 of 5 items passed, 172 s
   SIGNOFF FAIL lpcb_eco (not signed off): 26 passed; failed: slack; open: power, ir; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - signoff-eco-9 (``route-eco-9``)
   * - setup at SS, TT, FF (func)
     - **-0.5 ps** (one endpoint, ``dr_aw_addr[13]``), +175.7, +246.8 ps
   * - hold at SS, TT, FF
     - +22.6, +17.4, +9.6 ps
   * - slew, capacitance
     - no pin over
   * - port skew at SS, ``clk``; clock slew at TT
     - 58.5 ps (limit 58.8); 56.7 ps (limit 60)
   * - the changed registers (flow, after the second rerouting)
     - setup +1.1 ps at ``u_credit.cmd_initial[3]``, hold +12.6 ps at FF

The missing endpoint is the frozen version's worst path (``signoff-12``: +10.3
ps at ``dr_aw_addr[13]``), from ``u_merge.stage_slot`` through a BUFx24 that
drives 19 loads and 47.6 fF (82.8 ps) and a second BUFx24 at the end of its
long wire (104.7 ps with the wire), into a register behind the
``u_merge.aw_clk`` gate. 25 of the path's 30 cells are SLVT already, so the
rounds' SLVT swaps have little left on it. It reads 10.8 ps less here than in
``signoff-12``, after the ECO's two reroutings of the whole die.

Own checks of the ECO branch, in the same invocation on ``route-eco-9``, all
pass: four-state (0 misses in 26,712 samples on the ECO RTL), scan-shift,
check-layout (SLVT 2,177 of 65,338 cells; ``clk`` spread 92.7 ps at SS and
70.7 ps at FF; register-file clock pins 20.4 to 23.5 ps at TT), check-ir (VDD
1.36% and VSS 1.44% at the required power, VDD 2.03% and VSS 2.97% at Liberty
power) and correlate (every group within 2.0 ps of ``signoff-eco-9``). The
views of both versions were written and read back. ``make signoff`` ended at
19:44, 5 h 12 min after the start, with exit status 2, since both sign-off
runs failed.

Setup margin at the end of the rounds: a trial
----------------------------------------------

The frozen rounds ended at +0.3 ps in the flow before the last routing, and
the ECO rounds at -0.6 ps. A trial rule sized up the slowest stages of the
worst path of every endpoint within 5 ps of setup at SS, up to four a
endpoint (the procedure that already speeds up a hold load's setup path). It
ran as a trial round, without rerouting, on ``route-eco-9``'s second-round
database:

- With every endpoint, 37 of its 45 changes went to buffers of the scan-enable
  tree, which the flow times at the functional clock since it leaves
  ``scan_en`` free, and the reading before rerouting fell to -126.7 ps at 302
  endpoints.
- With scan-enable pins left out, it sized 8 cells (4 on the
  ``dr_aw_addr[13]`` path, 4 on ``u_credit.cmd_initial[3]``'s), and the
  reading before rerouting was -1.7 ps at 6 endpoints, against -0.6 ps before
  the round.

A larger cell loads its driver more, and the changed nets keep their old
extracted wires until rerouting, so this reading does not show the rule's
effect after routing, and no routed trial was run. The rule was not
committed.
