clean-6
=======

One ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
9b97d31 with an empty build folder and an empty HOME, at the Makefile's thread
counts (``FLOW_THREADS=12``, ``PLACE_THREADS=6``, ``ECO_FLOW_THREADS=8``,
``SIGNOFF_JOBS=4``), started as one invocation at 04:38. Nothing else of size
ran beside it, apart from three timing sessions on 2 threads that read the
rerouted databases. The frozen branch ended with exit status 1: sign-off
passes, and one own check fails (``check-ir`` at the register files' Liberty
power, VSS 3.01% against 3%). The design is therefore not signed off by this
run. The ECO branch built its final database, and the working session ended
while its sign-off was running.

Stage databases against ``route-18``
------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - database checksum against ``route-18``
   * - synthesis, floorplan, global placement, detailed placement
     - 04:39, 04:41, 04:53, 05:00
     - equal
   * - clock tree
     - 05:13
     - different: the tree stage's ``optimize_mirroring`` mirrored 26,582 cells, against 26,581 in ``route-18`` and ``rebuild-1``
   * - every later stage
     -
     - different, from the tree on

The tree stage (``flow/cts.tcl``) runs its mirroring in the stage's own
process, which is the step that did not repeat in placement (``repeat-1``)
before placement's mirroring was moved to a process of its own. The layout of
this run is therefore not ``route-18``'s, and a rebuild of the same commit
is not shown to give the same layout.

Frozen flow
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - notes
   * - global routing
     - -32.3 ps
     - -17.3 ps
     - 66,965 cells, no overflow
   * - detailed routing, extracted
     - -41.0 ps (186 endpoints)
     - -13.9 ps (29 endpoints)
     - 1 h 26 min, peak 29.6 GB, 0 violations; 81 slew and 2 capacitance pins
   * - round 1, after its reroute
     - -17.2 ps (18 endpoints; functional: ``dr_aw_addr[45]`` at -0.1 ps)
     - +3.4 ps
     - 595 delay cells, 730 cells to SLVT, 17 drivers sized, 2529 nets; the reroute stopped twice on DRT-1231 and ended at 08:09
   * - round 2, after its reroute
     - +0.7 ps (``dr_aw_addr[15]``)
     - +9.0 ps
     - 77 delay cells, 7 cells to SLVT, 157 nets
   * - rounds 3 and 4
     - +0.7 ps
     - +10.0 ps
     - 2 and 0 delay cells, 5 and 2 nets
   * - final stage
     - +7.7 ps
     - +10.0 ps
     - 49 cells to SLVT on paths within 8 ps; 67,665 cells, written at 09:25

The flow's figures include the scan-enable pins; after round 1, 17 of the 18
failing endpoints were scan-enable pins (worst -17.2 ps, line-buffer write
registers), read in a separate session on the rerouted database and its
parasitics.

Frozen sign-off
---------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 634 s
   PASS  ir           2 of 2 items passed, 969 s
   SIGNOFF PASS lpcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - clean-6
     - ``signoff-15`` (``route-18``)
   * - setup at SS, TT, FF (func)
     - **+8.9 ps** (``u_ingress.cmd_rd_ptr[0]`` to ``u_merge.line_open[42]``), +169.1, +242.0 ps
     - +14.0, +168.6, +243.5 ps
   * - hold at FF, TT, SS
     - **+10.0 ps** (into ``u_ingress.dat_slot[893]``), +16.9, +21.1 ps
     - +10.1, +17.3, +28.3 ps
   * - port skew at SS; clock slew at TT
     - 52.3 ps (limit 58.8); 56.9 ps (limit 60)
     - 52.5 ps; 56.2 ps
   * - power at TT on the workload
     - 104.6 mW (80.5 mW in the register files)
     - 104.7 mW
   * - static drop VDD, VSS
     - 1.74%, 2.89% (at ``clkbuf_macro_5_1``, 9.07, 178.2 um)
     - 1.72%, 2.88%
   * - cells, cell area, SLVT share
     - 67,665; 10,702 um2; 4.36%
     - 67,929; 10,723 um2; 3.61%

Own checks and views
--------------------

.. code-block:: text

   check_ir: VDD 1.29% (9.0 mV) at clkbuf_4_1_0_clk_regs (24.0300, 51.5700) from 12 bump sites, limit 3.0%
   check_ir: VSS 1.49% (10.4 mV) at FILLER_546_826 (45.7380, 148.5000) from 8 bump sites, limit 3.0%
   check_ir: PASS
   check_ir: macro power from the workload and the macros' Liberty views
   check_ir: VDD 1.81% (12.7 mV) at clkbuf_4_1_0_clk_regs (24.0300, 51.5700) from 12 bump sites, limit 3.0%
   check_ir: VSS 3.01% (21.0 mV) at clkbuf_macro_5_1 (9.0720, 178.2000) from 8 bump sites, limit 3.0%
   check_ir: FAIL worst drop 3.01% over 3.0%

``check-ir`` passes at the required register-file power (1.5 and 2.5 mW) and
fails with the register files at their Liberty power: VSS 3.01% at the tap
buffer of the north-west line-buffer register file in the top row, the point
where ``route-18`` read 3.00% and sign-off reads 2.89% here. The other own checks
pass: four-state (0 unknown in 26,712 samples), scan-shift (every chain at its
length, 904 or 905 flops, 88 on ``hclk``), check-layout (``clk`` spread 91.2 ps
at SS and 61.0 ps at FF, latest 421.3 ps; register-file clock pins 20.4 to
24.6 ps at TT; SLVT 4.36%), and correlate (every group within 0.01 ps of
sign-off). The frozen views were written and read back.

ECO branch
----------

The edit applied to the new frozen database with the same 19 removed cells
and 2 renamed spare flops that signoff/lpcb_eco.toml lists. Its first round
rerouted 163 nets and read setup +7.6 ps and hold +9.9 ps after routing, the
changed registers +54.2 ps of setup and +39.4 ps of hold at SS. The second
round put in 1 delay cell and rerouted 17 nets, and the ECO final database
was written. The working session ended while the ECO sign-off was running, so
the ECO version's sign-off, own checks and views did not finish in this run.

Open
----

- ``check-ir`` at Liberty register-file power fails by 0.01 points (signoff/pending).
- The tree stage's mirroring does not repeat from run to run.
- The ECO branch did not finish.

.. image:: clean-6.png

The picture is drawn by ``flow/layout_picture.py`` from this run's final DEF.
