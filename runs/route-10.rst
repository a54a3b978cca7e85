route-10
========

``make final`` on 12 threads with the tree and round rules that find their
objects by query (commits dd338f5, c01c7e1 and b3ea102). The build folder held
only the synthesized netlist of ``route-9``, whose inputs had not changed, so
every stage from the floorplan on ran here. It was not a fresh clone and not
one ``make signoff`` invocation.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup at SS
     - hold at FF
     - ended
   * - floorplan, global and detailed placement
     - 58,730
     -
     -
     - 21:12
   * - clock tree, leaf and feed rules, register-file chains, hold repair
     - 63,979
     - +4.7 ps
     - +8.1 ps
     - 21:19
   * - global routing and repair (0 overflow)
     - 65,115
     - -9.1 ps (TNS -348.5 ps)
     - -6.4 ps
     - 21:33
   * - detailed routing (1 h 23 min, peak 28.8 GB)
     -
     - -12.5 ps (2 endpoints), extracted
     - -0.4 ps (1 endpoint)
     - 23:01
   * - four repair rounds
     - 65,189
     - +6.4 ps
     - +1.1 ps
     - 00:57
   * - final stage, 13 SLVT swaps within 8 ps
     - 65,189
     - +8.3 ps
     - +1.1 ps
     - 01:00

Detailed routing went 18,721, 2,231, 1,451, 25, 5, 5 and 0 violations. The
placement is the same as ``route-9``'s (58,730 cells), because floorplan and
placement repeat at a fixed thread count.

Tree stage
----------

.. code-block:: text

   clock leaves: clkbuf_leaf_38_clk_regs moves from clknet_4_6_0_clk_regs (71.2 um off) to clknet_4_1_0_clk_regs (26.0 um off) on clk
   clock leaves: 1 feeds took leaves from nets farther off
   clock feeds: clkbuf_4_1_0_clk_regs from BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, its edge 55.3 ps over 51.8 at the slow corner

Nine more leaves stood over 50 um off their nets, and none had a net of its
tree within 10 ps passing at half the distance. Each of the 34 register-file
clock pins got its chain of BUFx12. In placement estimates the read clocks
arrive at 215.7 to 233.9 ps at the fast corner against a plan of 224.0, the
write clocks at 173.0 to 196.4 against 184.0, and the edge at the pins is 26.9
to 28.7 ps at SS. In ``route-9`` the same pins had been planned with a 20 ps
tap and missed their plan by up to 57 ps.

Repair rounds
-------------

.. list-table::
   :header-rows: 1

   * - round
     - 1
     - 2
     - 3
     - 4
   * - before: setup at SS / hold at FF
     - -12.5 / -0.4 ps
     - +6.4 / +1.1 ps
     - +6.4 / +1.1 ps
     - +6.4 / +1.1 ps
   * - clock pins over 57 ps at TT (register files among them)
     - 2 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
   * - clock slew buffers, flops sized, delay cells, SLVT swaps
     - 2, 5, 61, 32
     - 0, 0, 5, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 161
     - 10
     - 0, router not run
     - 0, router not run
   * - router violations, by iteration
     - 960, 70, 23, 0
     - 10, 0
     -
     -
   * - detailed routing time, peak memory
     - 10 min 47 s, 27.0 GB
     - 11 min 57 s, 26.8 GB
     -
     -
   * - after: setup at SS / hold at FF
     - +6.4 / +1.1 ps
     - +6.4 / +1.1 ps
     - +6.4 / +1.1 ps
     - +6.4 / +1.1 ps

The flop rule sized five flops whose loads read 301 to 319 ps at SS, among
them ``axi_arvalid`` and ``u_ingress.dat_slot[791]``. No register-file clock
pin was over 57 ps at TT in any round. The routed layout read 63 to 68 pins
over the target, all of them inputs of tree buffers, which the rounds leave.
Hold at FF stays at +1.1 ps from round 1 on: the rounds' hold repair leaves 4,
then 2, loads short of their 10 ps margin, because a delay cell would fail
setup there.

Interruptions
-------------

The rounds ran twice. In the first pass the third round's rerouting stage was
stopped by an error at its last lines, because its script was replaced while
it ran, when commit b3ea102 was copied into the build. That commit also
changed ``flow/repair_routed.tcl``, an input of every round, so ``make final``
started again from the first round. The first round then gave the same counts
as in the first pass (2 clock slew buffers, 5 flops, 61 delay cells, 32 SLVT
swaps, 161 nets), and the figures above are those of the second pass. No
stage key was written by hand.

``runs/route-10.png`` is the final layout, drawn by ``flow/layout_picture.py``
from the final DEF.
