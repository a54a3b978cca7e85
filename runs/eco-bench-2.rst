ECO bench for the change review
===============================

The credits run of the ECO testbench now holds the cases of the change-review
rows E1 to E11 of the Design review document, except E9, which is a timing
row. The link model can place a command and each of its beats in a given
cycle, hold a beat a set number of cycles behind its own command, and spend a
command credit d cycles after its pulse. The link's own delay is 1, and only
the stream cases change it. The check of ``ahb_irq`` after ``hrst_n`` moved
from the ECO patch into the frozen testbench, so the frozen mutant run sees
it too. The frozen RTL and the other frozen tests are unchanged.

Cases
-----

Each case starts with the bridge quiet and 8 command credits at the link.
Cycles are counted from the cycle in which the case's first command is on the
pins, and the placement of every command and beat is checked against the
cycles asked for.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - row
     - case
     - assertion
   * - E1
     - landings behind acceptances
     - Two ``pr_wr_mem`` with their beats in cycles 0 and 1 and a ``rd_mem``
       in cycle 3 give credits in exactly 5, 6 and 7, and with ``rd_mem`` in
       cycles 3, 4 and 5 in exactly 5 to 9. Then 300 random commands on 16
       lines, MMIO included, whose write beats come 0 to 10 cycles after
       their command, under the credit ledger and with memory checked.
   * - E2
     - credit against beat cycles
     - ``pr_wr_mem`` (pl 4, lane 0 of the upper half) with its beat -2, 0,
       1, 2, 3 and 4 cycles after the command pulses in exactly 5, 5, 5, 5,
       6 and 7. ``write_mem.be`` with ``be`` = 0x0000_00FF_FFFF_FFFF and
       beats at (-2, -1), (0, 1), (0, 2), (0, 3), (2, 3), (3, 4) and (1, 5)
       pulses in exactly 6, 6, 6, 6, 6, 7 and 8.
   * - E3
     - ``rst_n`` with credits held, ``rst_n`` during the release
     - With five partial writes waiting for their beats the link holds 3
       credits. After 16 cycles of ``rst_n`` exactly 8 command credits come
       in 8 consecutive cycles, the link holds 8 and 8, and neither overflow
       bit of ``STATUS`` is set. ``rst_n`` falling in each of the 8 cycles of
       the release after a previous reset, with the credits counted before
       the fall (0 to 7), gives the same 8 in a row.
   * - E4
     - beat across ``rst_n``
     - A ``pr_wr_mem`` waits for its beat across ``rst_n``, and the link
       model discards the beat. A ``write_mem`` placed after the release
       leaves its own 64 bytes in memory, and the dropped write's line is
       untouched.
   * - E5
     - ``rst_n`` around a credit
     - ``rst_n`` falls in cycles 3 to 7 after a ``pr_wr_mem`` with its beat in
       cycle 0, and in cycles 1 and 2 of a ``rd_mem``. The link counts the
       landing credit only when ``rst_n`` falls in cycle 6 or 7, and exactly
       8 credits follow each release. In every run no credit may be high from
       the third ``clk`` edge of a reset.
   * - E6
     - one half without enables
     - ``write_mem.be`` with only the lower or only the upper 32 enables,
       beats in 0 and 1, pulses in 6, and both back to back (commands in 0
       and 1, beats in 0 to 3) pulse in 6 and 8. Memory holds the enabled
       bytes from their beats and the initial bytes elsewhere.
   * - E7
     - second line on one address
     - P1 (pl 5 at line A) has its beat in cycle 40, and P2 (pl 5 at A + 32,
       or pl 4 at A + 16) is sent in cycle 8 with its beat in 41. Credits
       come in exactly 43 and 44. A drains twice in close order, the first
       AW leaves before cycle 40, no W data completes before the landing in
       42, and memory holds P1's and P2's bytes, P2's over P1's where they
       overlap.
   * - E7
     - W order behind a waiting line
     - With AW held, line B takes a ``pr_wr_mem``, a write to line A waits
       60 cycles for its beat, a read closes A and a flush closes B. B's W
       data completes after A's, and A's after its landing. Credits follow
       the schedule.
   * - E8
     - owed count
     - Seven ``pr_wr_mem`` with beats in cycles 30 to 36 and 24 ``rd_mem``
       from cycle 20 pulse exactly on the schedule of the credit rule, which
       leaves at most 5 credits owed, and 5 is asserted.
   * - E10
     - partial write stream
     - 300 ``pr_wr_mem`` (pl 5, two to each line, beats with their command)
       at d = 3 and d = 6, and 300 partial ``write_mem.be`` (two to each line
       with ``be`` of 0x0F0F... and 0xF0F0...) at d = 10. The rate over
       commands 50 to 250 must be within 2% of 8 / (5 + d), capped at one per
       cycle, or of one every two cycles for ``write_mem.be``.
   * - E11
     - responses behind a late beat
     - ``pr_wr_mem`` (pl 3 at A + 8) with its beat in cycle 40, ``rd_mem`` of
       A in cycle 2 and ``pr_rd_mem`` (pl 5) of A in cycle 3. Credits come in
       exactly 4, 5 and 43, the write is answered in 47, and both reads are
       answered after the landing with bytes 8 to 15 from the write's beat.
       A ``pr_wr_mem`` alone with its beat in cycle 0 has its credit in 5 and
       its response in 9.

The review asked for a checker that reads the acceptance, the landing and the
owed count inside the bridge in every run. Sign-off bars a testbench that
reaches inside the design, so that checker was not written. The credit ledger
keeps its bounds at the ports in every ECO run, and the directed cases compare
each pulse with the schedule of the credit rule. In that schedule the credits
still owed after a cycle equal the bridge's owed count, so the owed-count case
shows a count of 5 without reading it.

Stream rate
-----------

.. list-table::
   :header-rows: 1

   * - stream
     - d
     - expected (commands per cycle)
     - measured
   * - ``pr_wr_mem``, pl 5
     - 3
     - 1
     - 1.000
   * - ``pr_wr_mem``, pl 5
     - 6
     - 8 / 11 = 0.727
     - 0.727
   * - ``write_mem.be``, two to each line
     - 10
     - 0.5
     - 0.491

The ``write_mem.be`` stream was first written with one write to each line
(``be`` = 0x00FF_FFFF_FFFF_FF00). It ran at 0.271 commands per cycle at
d = 10 and at 0.289 at d = 1, so the bound is the drain of partly filled
lines and not the credits. The case now fills each line with two writes, which
gives 0.494 at d = 10 and 0.500 at d = 1 in the same trial. The rate of a
stream of partly filled lines is not specified and was not judged. The
``write_mem.be`` figure in the bench is 1.8% under 0.5, close to the 2%
bound, because at d = 10 the credits allow exactly one command every two
cycles and any stall of a decision shows.

``ahb_irq`` after ``hrst_n``
----------------------------

The check that ``ahb_irq`` is low at each of the first four ``hclk`` edges
after ``hrst_n`` rises (outside test mode) is now in the frozen testbench, with
the same condition as before. The ECO patch was made again on top of it and
applies with no fuzz. The frozen mutant run now catches mutant 16
(``u_hreset_sync.meta`` never reset) in the reset run.

Runs
----

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make bench BENCH_JOBS=2``
     - 11 of 11 runs pass on the frozen RTL
   * - ``make eco-bench ECO_BENCH_JOBS=2``
     - 12 of 12 runs pass. The credits run takes 24,763 cycles and 1.1 s, and
       the 12 runs together about 4 s.
   * - ``signoff run signoff/lpcb_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco-function -j 2``
     - PARTIAL, all 5 checks pass
   * - ``signoff run signoff/lpcb.toml --only bench,mutants --out build/signoff/frozen-function -j 2``
     - PARTIAL, both checks pass

.. code-block:: text

    credits: seven landings among 24 reads leave at most 5 credits owed
    credits: pr_wr_mem stream at a link delay of 3, 1.000 commands per cycle, 1.000 expected
    credits: pr_wr_mem stream at a link delay of 6, 0.727 commands per cycle, 0.727 expected
    credits: write_mem.be stream at a link delay of 10, 0.491 commands per cycle, 0.500 expected
    credit ledger: 8 command credits returned since reset, 1187 partial writes in the run
    cycles 24763, commands 1529, responses 1485
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - check
     - ECO version
     - frozen version
   * - design
     - 14 of 14, 12 runs, nothing reaches inside the design
     - not run
   * - bench
     - 16 of 16, every run passes
     - 15 of 15, every run passes
   * - coverage, lines
     - 100% (966 of 966)
     - not run
   * - coverage, branches
     - 99.5% (405 of 407)
     - not run
   * - mutants, all modules (bar 26)
     - 29 of 30, survivor 23
     - 29 of 30, survivor 22
   * - mutants, control logic (bar 14)
     - 20 of 20
     - 20 of 20

The ECO figures are unchanged from ``eco-bench-1``. In the frozen run, mutant 16 was
a survivor before the move, as it was in the first ECO run.
Survivor 22 of the frozen run is survivor 23 of the ECO run, the extra reads
of line-buffer macro 3 whose data is never selected.

Failure demonstration
---------------------

Three wrong changes were made on scratch copies of the ECO RTL and the
credits run was repeated on each, with the stop after 25 errors lifted. The
third change loses credits until the run times out before the new cases, so
it was run again with the empty-half case first.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - change
     - RTL
     - new assertions that fire
   * - landing lost while credits are owed
     - the count steps up on a landing only from 0
     - E1 (credits 5 and 6, and 5 to 8), E3 (the link holds 0 credits, not
       3), E8 (count 0), E10 (0.351, 0.249 and 0.187 commands per cycle),
       and the ledger's no-credit rule in the random case
   * - landing one cycle late
     - ``cmd_landed`` through an extra register
     - E2 (every pulse one cycle late), E5 (no credit before ``rst_n`` in
       cycle 6), E6 (7 and 9), E7 (44 and 45), E8 (count 4), E10 (0.889,
       0.667 and 0.468), E11 (43 becomes 44, and 5 becomes 6 alone)
   * - no landing for a beat without enables
     - ``partial_landed`` also needs a bit of ``beat_wr_strb``
     - E6 (no credit for the lower half alone, and only 8 back to back),
       ledger no-credit rule

E4, the W order behind a waiting line, and the response cycle and read data
of E11 were not shown to fire. E4 fails only with a link that keeps the beat,
which the bench's link model must not do.

Not covered
-----------

* E9 stays open. No ECO database has been built, so neither the timing of
  ``cmd_pop`` to the credit register and the count nor the equivalence of an
  ECO netlist was checked, and no bench case applies.
* The owed count is not read inside the bridge. A count of 6 needs a link
  that spends a credit in the cycle of its pulse (d = 0), which the bench's
  link does not do.
* The write-wait queue at its limit with a ``pr_wr_mem`` behind ten
  ``write_mem``, and MMIO write data held by ``axil_wready``, have no case of
  their own.
* Gate-level simulation was not run.
