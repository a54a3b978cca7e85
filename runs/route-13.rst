route-13
========

The changed rounds of ``hold-slew-2`` (commit 165017a) on ``clean-3``'s
detailed routing: a clone of 165017a, with ``clean-3``'s stage folders from
synthesis to detailed routing copied in (their keys are unchanged by the
commit, so make kept them), then ``make final FLOW_THREADS=12`` from 11:48.
This is not a clean run; it tests the rule change through rerouting.

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - edits
     - after rerouting: setup at SS, hold at FF
   * - 1 (3.6 min, rerouting 19.4 min)
     - 4 clock-slew buffers, 20 drivers sized, 178 delay cells (8 cells sped up for them), 370 SLVT swaps; 1 load left short of setup slack
     - -63.9 ps (40 scan-enable endpoints), -6.7 ps (2 endpoints)
   * - 2 (3.4 min, rerouting 41.6 min)
     - 1 driver sized, 1 net split, 37 delay cells (4 cells sped up); 1 load left
     - -67.1 ps (28 scan-enable endpoints), **+9.5 ps**
   * - 3 (3.8 min, rerouting 39 min)
     - 1 net split (the scan-enable tree's BUFx24 at 310.2 ps), 10 delay cells; 0 loads left
     - +0.7 ps (0 failing endpoints), +10.0 ps
   * - 4 (3.0 min)
     - nothing to change; no net touched, router skipped
     - +0.7 ps, +10.0 ps

The third round's split of the scan-enable tree's last BUFx24 net ended the
scan-enable misses (-67 ps since detailed routing). The final stage swapped 90
cells on paths within 8 ps of setup to SLVT and read setup +9.3 ps at SS and
hold +10.0 ps at FF: 65,273 cells, 10,455 um2, 59.2% of the L, SLVT 3.05%. Its
layout picture is ``runs/route-13.png``.

Where ``clean-3``'s second round left ``dr_aw_addr[11]`` at -2.0 ps, this one
sped up two buffers on its setup path and gave it a delay cell. The second
round's split of the BUFx24 net of ``hold-slew-2`` routed clean, though its
rerouting took twice as long as ``clean-3``'s.

Sign-off reading on the second round's database (``signoff-10``)
----------------------------------------------------------------

``signoff run signoff/lpcb.toml -D stage=reroute2 --only slack,electrical -j 4``
with its own ``--out``, on the second round's routed database:

.. code-block:: text

   FAIL  electrical   7 of 14 items passed, 250 s
           fail capacitance/func/SS: 1 pins over; worst _58340_/Y 23.23 fF (at most 23.04)
           fail capacitance/func/TT: 1 pins over; worst _58340_/Y 23.27 fF (at most 23.04)
           fail capacitance/func/FF: 1 pins over; worst _58340_/Y 23.34 fF (at most 23.04)
           (the same in shift mode)
           fail pending/slew/*/SS: nothing fails under the pending row lpcb:electrical:slew/*/SS: remove the row
   FAIL  slack        42 of 43 items passed, 252 s
           fail pending/hold/*/FF: nothing fails under the pending row lpcb:slack:hold/*/FF: remove the row
   figures: period_ns=1.176 setup_slack_ns=0.000643 hold_slack_ns=0.009493

- Hold passes at every corner: +9.5 ps at FF, as the flow read. Slew passes.
  Both pending rows are to be removed.
- Setup passes by 0.6 ps at SS, at ``tl_cmd_flit[6]`` to
  ``u_ingress.in_entry[146]``, an input-port path. The final stage swaps cells
  within 8 ps of setup to SLVT, and had not run on this database.
- **Capacitance misses** on one pin, ``_58340_/Y`` (an AOI21x1 that the first
  round's slow-driver rule had taken to SLVT), 23.23 fF against 23.04 at SS.

Why the rounds did not see the capacitance miss
-----------------------------------------------

In a timing session on the same database and parasitics,
``report_check_types -max_capacitance -verbose`` reports ``_58340_/Y`` at
23.23 fF against 23.04 (slack -0.19, VIOLATED), while
``report_check_types -max_capacitance -violators`` lists nothing and
``sta::max_capacitance_violation_count`` returns 0. The rounds count
electrical misses from the ``-violators`` report, so they read "0
capacitance" and had no rule to act. The rounds need a count that does not
rest on ``-violators``, and a rule for a driver over its capacitance limit.

Change: the electrical count of each reading also reads the worst-pin report
for slew and capacitance, and counts at least one miss where that pin is over.
A new step after the slow-driver rule takes any driver within 0.5 fF of its
capacitance limit at either corner, worst first, to a stronger cell of its
function, or else puts its farther loads behind a buffer; a driver with one
load gets a repeater halfway along its wire. A changed driver's net keeps its
extracted wire until rerouting, so the step stops when the worst pin is one it
has changed, and the next round reads it again.

Trial rounds on the second round's database (no rerouting):

.. list-table::
   :header-rows: 1

   * - trial
     - capacitance step
     - before rerouting
   * - count only
     - ``_58340_/Y`` at -0.30 fF of slack (FF), AOI21x1 is the strongest cell and drives one load: left
     - 1 capacitance miss counted at SS and at FF
   * - with the repeater for one load
     - a repeater halfway along the wire; the pin, read on its old wire, then 0.41 fF inside the limit, and a second repeater went in after it
     - 0 counted
   * - changed pin read once (the committed rule)
     - one repeater, then the step stops at the changed pin
     - 0 counted; setup +0.6 ps, hold +10.0 ps at FF

Sign-off on the final database (``signoff-11``)
-----------------------------------------------

``signoff run signoff/lpcb.toml -j 4`` in the same folder, with the pending
list of commit 7536854 (hold and slew rows removed), from 13:50 to 14:18:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 648 s
           fail capacitance/func/SS: 1 pins over; worst _58340_/Y 23.23 fF (at most 23.04)
           (the same at TT and FF, and in shift mode)
   PASS  slack        42 of 42 items passed, 649 s
   OPEN  power        0 of 1 items passed, 732 s
   OPEN  ir           0 of 1 items passed, 732 s
   SIGNOFF FAIL lpcb (not signed off): 25 passed; failed: electrical; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - item
     - signoff-11 (``route-13``)
   * - setup at SS, TT, FF (func)
     - +12.7 ps (``u_merge.aw_number[1]`` to a register file's ``wdata_in[18]``), +176.2, +248.0 ps
   * - hold at SS, TT, FF (func and shift)
     - +21.9, +16.9, +10.0 ps (``u_merge.desc_tag[22]`` to ``u_merge.wr_rsp_tag[4]``)
   * - slew at SS
     - no pin over; worst 294.7 ps against 320
   * - capacitance
     - **1 pin over** at every corner: ``_58340_/Y`` 23.23 fF at SS against 23.04
   * - port skew at SS, ``clk`` (limit 58.8 ps); clock slew at TT (limit 60 ps)
     - 48.7 ps; 55.1 ps
   * - cells, cell area, wire length
     - 65,273; 10,454.6 um2; 639,130 um

Own checks in the same folder: ``make scan-shift`` (every chain shifts at its
length), ``make check-layout`` (``clk`` spread 102.2 ps at SS and 65.7 ps at
FF; register-file clock pins 20.4 to 23.6 ps at TT), ``make check-ir`` (VDD
1.25% and VSS 1.44% at the required macro power; VDD 1.91% and VSS 2.97% at
the register files' Liberty power, at ``clkbuf_macro_5_1``) and ``make
correlate`` (every group within 2.0 ps of ``signoff-11``) all pass.
``make four-state`` and the views were not run on this database, and the ECO
branch was not built on it.
