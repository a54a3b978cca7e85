signoff-6
=========

``signoff run signoff/lpcb.toml -j 4 --record`` on the first final database of
``route-9`` (the final stage before it swapped cells near failing setup).
The verdict is FAIL: 26 checks pass, slack fails by 2.6 ps on one setup
path, and ir is open on its tool row. The run took 23 minutes on 4 jobs,
beside the ECO's build for about its first 20 minutes.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 322 s
           fail setup/func/SS: -0.002619 ns (at least 0), tl_cmd_flit[126] to u_ingress.in_entry[140]$_DFF_P_/D; 1 of 28706 endpoints miss, by 0.002619 ns in all
   PASS  clocks       16 of 16 items passed, 1128 s
   OPEN  ir           1 of 2 items passed, 1324 s
           fail drop/VSS: 3.6094 % (at most 3), 25.3 mV at u_line_buffer.g_data[0].u_ram.u_macro (18.22, 166.272)
   SIGNOFF FAIL lpcb (not signed off): 26 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failing path starts at the input port with sign-off's port budget, 470 ps
after the clock arrival at its reference register (``u_merge.desc_be[132]``,
425.2 ps), runs through 14 cells, two of them hold delay cells (78 and 80
ps), and is captured by a register on ``clkbuf_leaf_58_clk_regs`` at 389.6
ps less the uncertainty. The flow's own extraction read +0.7 ps on the same
database. The final stage now swaps to SLVT the LVT cells on paths within 8
ps of failing at SS (``swap_near_failing`` in ``flow/final.tcl``); the SLVT
twins have the LVT cells' layout and pins, so no wire changes, and the final
stage ran again from the same routed database (``signoff-7``).

.. list-table:: figures of the run
   :header-rows: 1

   * - item
     - value
   * - setup at SS, TT, FF (func)
     - -2.6, +174.4, +246.0 ps
   * - hold at SS, TT, FF (func and shift)
     - +30.3, +17.1, +5.9 ps
   * - slew and capacitance misses
     - 0 and 0
   * - port skew at SS, ``clk`` (limit 58.8 ps)
     - 50.5 ps
   * - clock slew at TT (limit 60 ps)
     - 51.0 ps, the pin and figure that the flow's own reading at TT gives
       (``u_merge.g_line[20].addr[11]``)
   * - IR drop, worst rail (limit 3%)
     - VSS 3.61%
   * - power
     - 133.5 mW (110.0 mW of it the macros as sign-off takes them)
   * - placed cells, cell area
     - 65,139, 10,456 um2
   * - routed wire, vias
     - 640,539 um, 732,084

Its figures were written to runs/signoff.csv by ``--record`` and are
replaced by those of ``signoff-7``.
