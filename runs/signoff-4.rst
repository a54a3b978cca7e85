signoff-4
=========

``signoff run signoff/lpcb.toml -j 8 --record`` on the layout of ``route-7``
(three rounds of repair on the routed database, ``make final
FLOW_THREADS=12``), with the rows lpcb:slack, lpcb:electrical and
lpcb:clocks taken out of signoff/pending beforehand. The verdict is OPEN:
27 checks pass, and only ir stands in signoff/pending, as a tool row. The
run took 22 minutes.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 352 s
   PASS  slack        42 of 42 items passed, 355 s
   PASS  routing      6 of 6 items passed, 928 s
   PASS  drc          3 of 3 items passed, 1183 s
   OPEN  ir           1 of 2 items passed, 1191 s
           fail drop/VSS: 3.6119 % (at most 3), 25.3 mV at u_line_buffer.g_data[0].u_ram.u_macro (18.22, 166.272)
   PASS  clocks       16 of 16 items passed, 1322 s
   SIGNOFF OPEN lpcb (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - signoff-2 (``route-5``)
     - signoff-4 (``route-7``)
   * - setup at SS, TT, FF (func)
     - +4.5 ps at SS
     - +2.9, +175.6, +247.5 ps
   * - hold at SS, TT, FF (func and shift)
     - -7.4 ps at FF, 4 endpoints
     - +23.2, +17.1, +9.8 ps
   * - slew misses at SS / FF
     - 31 / 10
     - 0 / 0 (worst 319.8 ps at SS)
   * - capacitance misses
     - 0
     - 0 (worst 20.2 fF against 23.0)
   * - port skew at SS, ``clk`` (limit 58.8 ps)
     - 98.9 ps, 14 registers
     - 53.1 ps (``axi_awvalid``'s register at 449.4 ps, mean 396.3)
   * - clock slew at TT (limit 60 ps)
     - 72.4 ps, 5 pins
     - 58.4 ps
   * - IR drop VDD / VSS (limit 3%)
     - 2.07% / 3.61%
     - 2.07% / 3.61%
   * - power
     - 133.5 mW
     - 133.5 mW (110.0 mW of it the macros as sign-off takes them)
   * - placed cells, cell area
     - 65,129, 10,439 um2
     - 65,481, 10,462 um2
   * - routed wire, vias
     - 641,367 um
     - 642,136 um, 735,959
   * - routing, DRC, LVS, equivalence, RTL, gate-level simulation
     - pass
     - pass

The IR row is the tool row of signoff/pending: sign-off adds [power.macro_mw]
to each register file's own Liberty power. The same command was run alone on
``route-5`` at the start of this pass with signoff 1.6d
(``--only ir``) and read the same 3.612% on VSS, so the row was tried again
and stays.

Own checks
----------

``make own-checks`` on the same database:

* ``make four-state``: 26,712 samples, 0 control and 0 data misses, PASS.
* ``make scan-shift``: the target stopped before shifting, because the
  global-placement log of this build folder, from which it reads the chain
  lengths, had been overwritten by a rerun of that stage stopped by hand in
  the previous pass (the stage's key and database were left as they were). It
  was run again with ``SCAN_LOG`` set to the global-placement log of a clean
  build of the same commit, whose stage key is the same: all 16 chains pass
  at their lengths (15 of 881 or 882 flops, one of 88), SCAN PASS.
* ``make check-layout``: ``flow/check_floorplan.tcl`` timed out after 900 s
  in its routing-layer item, whose loop over each wire ended on the opcode of
  VWIRE (3) instead of END_DECODE (12) and so never ended on a routed
  database. With the loop fixed it took 27 s and passed every item (routing
  layers: signals on M2 to M7, 71 supply pins on M9, 66,716 routed nets); with
  M2 taken out of the allowed layers in a scratch copy it failed
  (``_00000_ routed on M2``). ``flow/check_layout.tcl`` passed every item at
  fast and all but one at slow:

  .. code-block:: text

      PASS  SLVT share: 1705 of 65481 cells, 2.60% (ceiling 25%)
      PASS  notch kept empty: 66716 routed nets and 2847396 shapes measured
      FAIL  clock clk at slow: 13277 sinks, min 277.9, mean 396.2, max 461.9, spread 184.0 ps
            earliest 277.9 ps at u_line_buffer.g_data[3].u_ram.u_macro/wclk
            latest 461.9 ps at u_merge.g_line[20].addr[11]$_DFF_P_/CLK
      PASS  clock clk at fast: 13277 sinks, min 184.6, mean 240.5, max 287.1, spread 102.5 ps

* ``make check-ir`` at the required macro power: VDD 1.36% (9.5 mV), VSS
  1.70% (11.9 mV), PASS.

The ``clk`` arrivals of the same database by kind, read with the timer of
``flow/check_layout.tcl`` (one corner a session) and split by pin:

.. code-block:: text

    SPREAD slow regs: 13243 pins, min 359.4 (u_axi_master.u_w.skid_data[269]$_DFF_P_/CLK), mean 396.3, max 461.9 (u_merge.g_line[20].addr[11]$_DFF_P_/CLK), spread 102.4
    SPREAD slow rclk: 17 pins, min 338.7 (u_line_buffer.g_data[3].u_ram.u_macro/rclk), mean 381.2, max 417.7 (u_cmd_queue.u_ram_high.u_macro/rclk), spread 79.0
    SPREAD slow wclk: 17 pins, min 277.9 (u_line_buffer.g_data[3].u_ram.u_macro/wclk), mean 317.9, max 352.4 (u_rsp_buffer.g_macro[1].u_ram.u_macro/wclk), spread 74.5
    SPREAD fast regs: 13243 pins, min 217.8 (u_merge.g_line[16].addr[4]$_DFF_P_/CLK), mean 240.5, max 287.1 (axi_awvalid$_SDFFE_PN0P_/CLK), spread 69.3
    SPREAD fast rclk: 17 pins, min 216.5 (u_line_buffer.g_data[3].u_ram.u_macro/rclk), mean 235.0, max 262.4 (u_line_buffer.g_data[5].u_ram.u_macro/rclk), spread 45.9
    SPREAD fast wclk: 17 pins, min 184.6 (u_line_buffer.g_data[3].u_ram.u_macro/wclk), mean 199.3, max 222.7 (u_rsp_buffer.g_macro[1].u_ram.u_macro/wclk), spread 38.1

The registers alone stay within the 120 ps budget at both corners. The
spread over every pin is set by the write clocks, which the flow plans
40 ps ahead of the read clocks at the fast corner (``flow/settings.tcl``) for
the register files' 50 ps input hold, and by the taps of
``u_line_buffer.g_data[3]``, the earliest macro at both corners. The script
was a scratch copy of the check's first part with this split appended, and
is not part of the repository.
