ECO bench for partial-write credits
===================================

In the ECO version a partial write returns its command credit once its bytes
are in the line buffer, and every other command keeps the credit of its
decision cycle. The bench of the ECO version (``eco/tests.patch``, applied to
the copy under ``build/eco/src``) checks the rule at the TL ports in two ways.
A credit ledger runs in every ECO run, and a new run (``test=credits``) holds
directed cases whose credit pulses are compared cycle by cycle with the
schedule that the specification gives. The frozen bench and RTL are
unchanged.

Credit ledger
-------------

The link model numbers every command it queues and records the cycle in which
the command and each of its beats are on the pins. From these it sets the
earliest cycle in which the command's credit may pulse.

.. list-table::
   :header-rows: 1

   * - command
     - earliest credit pulse
   * - ``pr_wr_mem`` to memory
     - the later of last beat + 3 and command + 5
   * - ``write_mem.be`` with some but not all enables
     - the later of last beat + 3 and command + 6
   * - every other command, failed ones included
     - command + 2

The ledger fails a run in these cases:

* more credits have pulsed since reset than the 8 of the reset plus the
  commands whose earliest cycle has passed, so some credit came before a
  partial write's bytes could be in the line buffer,
* a cycle carries no credit while fewer credits have pulsed than the 8 of the
  reset plus every command answered before that cycle, because owed credits
  must leave in every cycle that no accepted command takes,
* at the end of the run the credits returned since reset differ from 8 plus
  the commands sent, or the link holds other than 8 command and 8 data
  credits.

The second rule is the bound under contention. A partial write's response
leaves only after its bytes are in the line buffer, so its credit is owed by
then, and from then on it may wait only behind cycles that carry other
credits. The link model's existing check that it never holds more than 8
credits stays in place.

Directed cases
--------------

Each case starts with the bridge quiet and all 8 command credits at the link,
so every pulse in its window belongs to its own commands. The expected
pulses are built from the table above: an accepted command pulses in its own
cycle, and owed credits take the first free cycles from their earliest one.
All cases pass on the ECO RTL, 79 schedules in all.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - case
     - assertion
   * - decision-cycle rule
     - ``rd_mem``, ``pr_rd_mem``, ``write_mem`` and ``write_mem.be`` with all
       enables (beats held back), ``write_mem.be`` without enables, MMIO read
       and write, a misaligned ``pr_wr_mem``, a full-line write to the MMIO
       window and an unknown opcode each pulse exactly at command + 2. With
       all beats held, more than 8 full-line writes are sent.
   * - late beat
     - ``pr_wr_mem`` with its beat released 0 to 20 cycles after the
       command, and partial ``write_mem.be`` with its first or only its
       second beat released so, pulse exactly at the later of last beat + 3
       and command + 5 or + 6.
   * - early beat
     - partial writes whose beats precede the command by 1 to 21 cycles
       pulse exactly at command + 5 or + 6.
   * - earlier write waiting for data
     - two partial writes queued behind a ``write_mem``, a ``pr_wr_mem``, an
       empty ``write_mem.be`` or a partial ``write_mem.be`` whose beats are
       held 15 cycles. The earlier write pulses under its own rule, the
       partial writes at last beat + 3, and nothing comes before.
   * - line closed while a write waits
     - a second ``pr_wr_mem`` to an open line waits for its beat while the
       line is closed by a read (AW busy), by the idle rule or a read (AW
       free) or by a flush (AW busy). Its credit pulses at beat + 3, the
       read's at command + 2, and the line drains once with both writes'
       bytes.
   * - overlapping bytes
     - five partial writes to bytes 0 to 15 of one line, four of them over
       valid bytes, pulse on schedule, ``OVERLAP_COUNT`` rises by 4 and the
       line drains once.
   * - contention
     - the landing credit in the same cycle as the credit of a ``rd_mem`` or
       ``write_mem`` (5 offsets each), and two landing credits within a run
       of six reads (4 offsets). Each landing credit takes the first cycle
       that no accepted command takes.
   * - credit limit
     - 12 partial writes with every beat held. Exactly 8 are sent, the link
       keeps 0 credits and no credit pulses for 60 cycles. After release the
       six writes that were accepted pulse at last beat + 3, and all 8
       credits return.
   * - ``hrst_n``
     - ``hrst_n`` for 4 ``hclk`` cycles while a ``pr_wr_mem`` and a partial
       ``write_mem.be`` wait for their beats, which are released 0 to 4
       cycles after ``hrst_n`` rises, or 20 cycles after with the link
       checked to hold 6 credits. The held credits pulse on schedule.
   * - ``rst_n``
     - ``rst_n`` for 16 cycles, 0 to 7 cycles after the beats of two partial
       writes were released, with a read and a ``write_mem`` in flight. The
       held credits are dropped. Exactly 8 credits pulse in 8 consecutive
       cycles after release and none in the next 100, and the link holds 8
       data credits.
   * - after ``rst_n``
     - three ``pr_wr_mem`` sent on the first credits after ``rst_n``. The
       8 reset credits and the 3 landing credits pulse in 11 consecutive
       cycles, the first 16 to 20 cycles after ``rst_n`` rises (18 measured).

The write in the first contention case was first sent with the AW channel
free. Its credit came 2 cycles later than expected, because the partial line
closed and drained right after the landing, and the drain's reservation of
the byte-valid port stalled the write's decision. That stall is one the
specification lists, so the case now holds the AW channel busy.

Runs
----

``make eco-bench ECO_BENCH_JOBS=2`` on the ECO copy gave the following, and
``make bench BENCH_JOBS=2`` still passes all 11 runs of the frozen bench on
the frozen RTL.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
   * - ``test=workload``
     - pass
     - ``write_cycles_per_line`` 2.000, ``read_cycles_per_line`` 2.000
   * - ``test=tag_bound``
     - pass
     - ``tag_bound_read_cycles_per_line`` 2.753
   * - ``test=latency``
     - pass
     - ``command_latency_cycles`` 6
   * - ``merge``, ``hazards``, ``mmio``, ``errors``, ``random`` (seeds 1 and
       2), ``reset``, ``handshake``, ``credits``
     - pass
     -

The workload run prints both throughput figures. The command latency is
printed by the latency run, from which sign-off takes it. All three are
unchanged from the frozen version and within the goals (2.0, 2.0 and 8
cycles), which this run did not judge.

Function sign-off
-----------------

``make eco-source`` writes ``build/eco/src/design.json`` for the patched
sources with the credits run added, and ``signoff/lpcb_eco.toml`` points at
it. The command was

.. code-block:: text

    signoff run signoff/lpcb_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco-function -j 2

.. code-block:: text

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 233 s
    PASS  mutants      2 of 2 items passed, 389 s
            note: survivor 23 (all): .../eco/src/rtl/lpcb_line_buffer.sv:77: 'dr_rd_half == 1'(k / 4)' stuck at 1, in the logic of u_line_buffer.g_data[3].u_ram.rd_en
    figures: bench_write_cycles_per_line=2 bench_read_cycles_per_line=2 bench_tag_bound_read_cycles_per_line=2.753 bench_command_latency_cycles=6
    SIGNOFF PARTIAL lpcb_eco (not signed off): 5 passed; not run: gatesim, size, equiv, ...

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - final run
   * - lock
     - pass
     - pass
   * - design
     - pass, 12 runs (at most 12)
     - pass, 12 runs
   * - bench
     - pass, all 12 runs
     - pass, all 12 runs
   * - coverage, lines
     - 100% (966 of 966)
     - 100% (966 of 966)
   * - coverage, branches
     - 99.5% (405 of 407)
     - 99.5% (405 of 407)
   * - mutants, all modules
     - 28 of 30 (bar 26), survivors 16 and 23
     - 29 of 30, survivor 23
   * - mutants, control logic
     - 20 of 20 (bar 14)
     - 20 of 20

Two mutants of the ECO logic were drawn and caught: ``cmd_partial`` stuck at
0 and a bit of the owed-credit sum stuck at 1. The first run of this check
left two survivors, the same as in the frozen run and outside the change.

Survivor 16 leaves the first stage of the ``hclk`` reset synchronizer set
through ``hrst_n``, so the ``hclk`` registers leave reset one edge early. The
bench now checks the release at the ports. The synchronizer holds the
``hclk`` registers through the second edge after ``hrst_n`` rises, and the
interrupt's own two-stage synchronizer adds two edges, so ``ahb_irq`` must
be low at each of the first four ``hclk`` edges after ``hrst_n`` rises
(outside test mode). The ``hrst_n`` rounds of the reset run, which hold the
interrupt level high, catch the mutant at the fourth edge.

Survivor 23 adds reads of line-buffer macro 3 during the second beat of a
drain. Their data is never selected, and the drain reads a line only when no
write to it is pending, so no read meets a write of the same row. No output
changes, so no test can catch it.

The two branches not reached are the clamps of ``MEM_SIZE`` and
``MMIO_SIZE`` below 12, as in the frozen run.

Failure demonstration
---------------------

Each wrong change was made on a scratch copy of the ECO RTL, and all 12 runs
were built and run on it. The credits run was repeated with the stop after
25 errors lifted, so that every case was reached. All but the last row ran
on the bench as it stood before the ``ahb_irq`` check was added, whose
credit checks are the same.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - change
     - RTL
     - assertions that fire
   * - frozen credit rule
     - credit from the decision cycle, landing ignored
     - ledger lower bound in 10 of 12 runs. Late beat, early beat, earlier
       write, line closed (all three), overlap, contention, credit limit
       (credits held) and ``hrst_n`` cases.
   * - landing credit one cycle late
     - ``cmd_landed`` through an extra register
     - late beat, early beat, earlier write, line closed, overlap,
       contention, credit limit (release) and ``hrst_n`` schedules.
   * - landing credit one cycle early
     - ``partial_landed`` taken in the cycle the beat leaves the FIFO
     - ledger lower bound in 9 runs, late and early beat cases.
   * - landing credit lost when blocked
     - no count increment when an accepted command takes the cycle
     - ledger no-credit rule in 7 runs, ledger end of run, contention and
       credit limit cases.
   * - landing credit lost while credits are owed
     - no count increment while the count is not zero
     - after ``rst_n`` (9 credits in a row), ledger no-credit rule and end
       of run, contention, credit limit.
   * - every write keeps its credit
     - full-line writes also wait for their landing
     - decision-cycle rule for ``write_mem`` and ``write_mem.be`` with held
       beats, more than 8 full-line writes, earlier write, contention.
   * - first beat's verdict ignored
     - a two-beat write judged by its second beat alone
     - ledger no-credit rule and end of run, credit limit (release),
       ``hrst_n`` credits held.
   * - landing flag not reset
     - ``partial_landed`` kept through ``rst_n``
     - ``rst_n`` case at 2 of 8 offsets (9 credits), ledger lower bound.
       The RTL's own ``owed_command_credits`` assertion fires first and
       stops the run, so the reset and credits runs were repeated with the
       simulator's error limit raised.
   * - ``hrst_n`` clears the credit unit
     - credit unit reset with the ``hclk`` side's ready flag
     - ledger lower bound and the link's limit of 8 in the reset,
       handshake and credits runs, ``hrst_n`` case.
   * - overlap not counted
     - ``evt_overlap`` held at 0
     - overlap case (``OVERLAP_COUNT`` rose by 0).
   * - ``hclk`` reset released early
     - ``u_hreset_sync.meta`` not reset (survivor 16)
     - ``ahb_irq`` high at the fourth edge after ``hrst_n``, in the reset
       run only.

Not covered
-----------

* Credits are interchangeable at the port, so the ledger bounds counts. It
  cannot tell which of two credits that are both due pulsed first, and the
  specification does not order them either.
* Exact cycles are asserted only in the directed cases, where nothing else
  stalls the decision. The other runs, the random ones included, are held to
  the ledger's two bounds.
* The rate of a ``pr_wr_mem`` stream against the link's delay from a credit
  to the command that spends it was not measured. The bench's link spends a
  credit one cycle after its pulse.
* ``hrst_n`` was applied at six points around the release of the beats, not
  in every cycle of a landing. ``rst_n`` was applied in each of the 8 cycles
  after the release.
* Gate-level simulation and the ECO database were not part of this run.
