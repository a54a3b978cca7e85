signoff-15
==========

``signoff run signoff/lpcb.toml -j 4 --record`` on the final database of
``route-18`` (commit e21a29c's flow, the RTL of commit 57ad1be), with the
locked limits copied again so that ``[power.macro_mw]`` is left out and each
register file is taken at its own Liberty power. It ran beside the ECO
branch's first ECO round and reroute, followed by ``make own-checks`` and
``make views VIEWS_VERSION=frozen``. The run took 32 minutes.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 610 s
   PASS  power        4 of 4 items passed, 626 s
           note: nothing fails under the pending row lpcb:power in signoff 1.6d: remove the row if its fault is mended
   PASS  ir           2 of 2 items passed, 993 s
           note: nothing fails under the pending row lpcb:ir in signoff 1.6d: remove the row if its fault is mended
   PASS  drc          3 of 3 items passed, 1898 s
   PASS  mutants      2 of 2 items passed, 1945 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS lpcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is PASS. It is the first sign-off of the frozen version in which
power and ir ran, and the two rows that held them open were taken out of the
pending list after this run.

.. list-table::
   :header-rows: 1

   * - item
     - signoff-14 (``route-16``, RTL b6d6798)
     - signoff-15 (``route-18``, RTL 57ad1be)
   * - setup at SS, TT, FF (func)
     - +12.0, +171.4, +244.0 ps
     - +14.0, +168.6, +243.5 ps
   * - hold at FF, TT, SS
     - +7.2, +16.9, +18.6 ps
     - +10.1, +17.3, +28.3 ps
   * - worst slew and load
     - 299.4 ps, 18.1 fF
     - 298.6 ps against 320 ps, 21.9 fF against 23.04 fF
   * - port skew at SS, ``clk`` (limit 58.8 ps)
     - 52.4 ps
     - 52.5 ps (``axi_wdata[222]`` at 336.6 ps, mean 389.1)
   * - clock slew at TT (limit 60 ps)
     - 53.3 ps
     - 56.2 ps at ``tl_rdat_valid``
   * - power at TT on the workload
     - stopped by the command
     - 104.7 mW, 80.5 mW of it in the register files
   * - static drop (limit 3%)
     - not run
     - VDD 1.72% (12.1 mV), VSS 2.88% (20.2 mV)
   * - placed cells, cell area
     - 65,317, 10,464 um2
     - 67,929, 10,723 um2

The worst setup path at SS runs from ``u_merge.s1_hash[8]`` through the
read-hash compare to ``u_cmd_queue.u_ram_low`` (``wdata_in[24]``), +14.0 ps.
The ``dr_aw_addr`` family that set the margin of the last three layouts is
next behind it (``u_merge.stage_slot[1]`` to ``dr_aw_addr[47]``, +15.0 ps),
and the first five paths lie within 3.1 ps. The register file's write clock
arrives 99.8 ps before the launching register's clock:

.. code-block:: text

   Startpoint: u_merge.s1_hash[8]$_DFF_P_
   Endpoint: u_cmd_queue.u_ram_low.u_macro
     0.3984 ^ u_merge.s1_hash[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1.3910 v u_cmd_queue.u_ram_low.u_macro/wdata_in[24] (fakeregfile_64x64)
     1.4746 ^ u_cmd_queue.u_ram_low.u_macro/wclk (fakeregfile_64x64)
     0.0140   slack (MET)

The drop is worst on VSS at ``clkbuf_macro_5_1`` (9.07, 178.2), next to a
register file at the die's north edge, as in earlier layouts. The margin
there is 0.12 points.

Own checks
----------

``make own-checks`` passed every part on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make four-state``
     - 26,712 samples, 0 control and 0 data misses
   * - ``make scan-shift``
     - 13,660 flops, 13,656 scan flops on the chains (the 4 left out are the reset synchronizers'); chains of 904 or 905 flops on ``clk`` and 88 on ``hclk``, each shifted at its length
   * - ``make check-layout``
     - SLVT 3.61% (2,451 of 67,929 cells); ``clk`` spread 104.9 ps at SS and 75.3 ps at FF, latest 434.9 ps; ``hclk`` 11.4 ps; register-file clock pins 20.4 to 24.8 ps at TT
   * - ``make check-ir``
     - at the required 1.5 and 2.5 mW: VDD 1.27%, VSS 1.53%; at the register files' Liberty power: VDD 1.79%, VSS 3.00% (21.0 mV, at the limit)
   * - ``make correlate``
     - every path group within 2.0 ps of sign-off

The own drop check reads 0.12 points more on VSS than sign-off, as its
calibration in ``grid-1`` showed, and it passes only at its limit. Sign-off's
figure is the one that is signed off.

What was not run
----------------

``signoff run --release`` was not run here. The views were written and read
back by ``make views``.
