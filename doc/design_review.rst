Design review
=============

The plan was reviewed against the requirements alone by working concrete
cases through it, step by step, and by recomputing its budgets. Every fault
below was shown with a failing case, and the plan, now the Specification, was
corrected for each. Rows R1 to R15 come from the first review. Rows S1 to S4
come from a second review of the corrected plan, which looked again at the
merge unit's ordering and the register crossing.

Severity is high for wrong or lost data, a hang or a missed target, medium for
a target that is met only after a change of plan or at a cost in area or test,
and low for lost performance on some traffic. A row is passed once every test
listed for it has run and passed, missed when one of them has run and fallen
short, and open while one has not run.

The status below comes from the sign-off run ``signoff-7`` on the layout of
``route-9``, whose bench and mutant checks ran the eleven bench runs of the
frozen testbench and all passed, from the model runs recorded in the Model
check document, section Results (both models ran without error and every fault
variant stopped with an error trace), from ``make check-layout`` and ``make
scan-shift`` on the same layout, and from the flow runs named in each row.
Rows R8, R11, R12 and R15 also give the readings of the current layouts,
``route-18`` and ``route-eco-11`` (sign-off runs ``signoff-15`` and
``signoff-eco-11``).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 20 14

   * - id
     - failing case
     - severity
     - fix as built
     - covered by
     - status
   * - R1
     - Full-line writes at one line every two cycles, each line held until
       its B response. With 48 lines and a B latency of 120 cycles the rate
       falls to 48/127 = 0.38 lines a cycle.
     - high
     - A line is freed when its last W beat has been read. Writes awaiting B
       are held in a 128-entry outstanding-write FIFO outside the lines.
     - workload run with a B latency of 150 cycles, write_cycles_per_line at
       most 2.0
     - passed: workload at B latency 150 and R latency 96 gives 2.000 write
       and 2.000 read cycles per line. At R latency 150 the rate is bound by
       the 64 tags (Specification, Throughput), which run ``tag_bound``
       asserts (2.753 against 2.766).
   * - R2
     - Lines 9 (address X, older data) and 3 (address X, newer data) are both
       closed while AWREADY is low. Their ages tie, the lower index wins, and
       the older data reaches memory last.
     - high
     - Closed lines drain strictly in the order in which they closed, from a
       64-entry FIFO of line indices.
     - message model variant 1, hazards run (two lines on one address with
       AWREADY held low, memory checked)
     - passed: model, hazards
   * - R3
     - A partial write to X is answered from the line buffer, and an MMIO
       doorbell then overtakes the open line. The accelerator reads old data
       at X.
     - high
     - An MMIO command closes every open line and waits for the B response of
       every write accepted before it.
     - message model variant 2, mmio run
     - passed: model, mmio run
   * - R4
     - Tags run out, or the drain holds the byte-valid port. Every stalled
       cycle forces another line to close, and merging collapses across all
       open lines.
     - medium
     - Only a write stalled for want of a free line forces a close, and only
       while every line is open. Tag and port stalls wait.
     - merge run (four streams of one-byte writes with response credits
       withheld, no line may close while they stall on tags)
     - passed: merge
   * - R5
     - A partial write with a merge window above zero reaches AW after the
       window plus 7 cycles, against a limit of 8.
     - medium
     - A partial line also closes by the idle rule, when the drain FIFO and
       AW are idle and no write waits.
     - latency run, including a partial write
     - passed: latency, ``pr_wr_mem`` in 6 cycles, command_latency_cycles 6
   * - R6
     - 32-byte writes that fill one half of a line drain as two beats, which
       halves the W rate for such traffic.
     - low
     - A line with one half used drains as one beat.
     - merge run (half-line writes, AWLEN checked)
     - passed: merge
   * - R7
     - Allocating a line needs a clear and a masked set of its byte-valid row
       in one cycle, on one write port.
     - low
     - Allocation writes the whole row with the write's own byte enables as
       data.
     - pipeline model variant 4, merge run (allocation right after a merge to
       another line)
     - passed: model, merge
   * - R8
     - The 128x64 macro is 8.36 um by 33.6 um with its pins on a long edge.
       Four of them turned to face north span 134 um in a 92 um arm, and a
       third line-buffer stack has no channel.
     - high
     - Macros stand in R0 or MY only. The response buffer is two columns of
       two facing one channel, and the line buffer has two channels.
     - floorplan check in CI (orientation, overlap, channel width)
     - passed: ``flow/check_floorplan.tcl`` passes every item on the final
       databases of ``route-11`` (``make check-layout`` in the own checks of
       ``clean-2``) and ``route-eco-6`` (in those of ``signoff-eco-6``), and
       on ``route-18`` and ``route-eco-11``
   * - R9
     - A registered AXI ready takes each W beat twice, or halves the rate to
       13.6 GB/s.
     - high
     - Ready inputs are used in the cycle they arrive and drive only the
       select of the pin and skid registers.
     - random runs (each ready held high 30 to 100% of cycles at random), flow
       run at placement (ready input paths)
     - passed: random runs, ready input paths at +331 ps at placement in
       run ``placement-3``, and every AXI4 and AXI4-Lite port path at
       +38.96 ps or more of setup at SS in ``signoff-7`` (run
       ``correlation-1``)
   * - R10
     - Counted from the input register, an AW loaded in cycle 7 reaches the
       pins 8 cycles after the command, with no stage to spare.
     - medium
     - Latency is measured pin to pin. AW leaves when the line closes, and the
       long leg to the west edge fits in one cycle.
     - latency run
     - passed: latency, worst 6 cycles pin to pin
   * - R11
     - 2,422 macro inputs with 50 ps of hold at FF need 4,800 to 12,100
       buffers, 16 to 31% above the cell estimate.
     - medium
     - Tree and hold cells are counted in the 48,000. Hold is repaired with
       delay cells, and the macro clock pins join the register tree.
     - flow runs at placement and after the clock tree (placed cells, hold
       cells, utilization)
     - missed: run ``route-9`` has 65,139 cells routed, with 551 hold
       buffers at the tree, 919 delay cells at global routing and 151 in the
       four repair rounds on the routed database (9,719 and 7,552 in the
       second pass), above the 48,000 of the plan (corrected in the
       Specification, section Size); hold passes at every corner in
       ``signoff-7``. ``route-18`` has 67,929 cells routed, with 15 hold
       buffers at the tree, 1,284 delay cells at global routing and 439 in
       the repair rounds; hold passes at every corner in ``signoff-15``
       (+10.1 ps at FF)
   * - R12
     - The ``hclk`` domain has about 150 flops, so chain 15 cannot come within
       10% of the ``clk`` chains of about 725.
     - medium
     - Chains 0 to 14 are balanced within 10%, and chain 15's length is
       stated.
     - scan check in CI (chains), scan shift simulation
     - passed: chains of 904 or 905 flops on ``clk`` and 88 on ``hclk``,
       the spare flops included, all shifted at their exact lengths by
       ``make scan-shift`` on ``route-18`` and ``route-eco-11``
   * - R13
     - A write hits line L in cycle 1 and a read closes L in cycle 2. The
       drain reads L before the write lands and frees it, and the answered
       write is lost.
     - high
     - W beats are read only when no write is pending on the line. A line
       closing in a cycle is not open to that cycle's compare.
     - pipeline model variants 1 and 3, message model variant 5, hazards run
       (read hit, window expiry and forced close in each of the three cycles
       after a write hit)
     - passed: model, hazards
   * - R14
     - The link leaves reset one cycle before the bridge. Its first egress
       credit falls in the bridge's last reset cycle and is lost, so a 64-byte
       read response never leaves.
     - medium
     - The bridge waits 16 cycles before its first ingress credit, and the
       link grants credits only after seeing it.
     - reset run (credit pulses in each cycle around release)
     - passed: reset
   * - R15
     - With ``scan_en`` held at 1 in the flow, no clock edge passes the clock
       gates, and over half the flops get no hold repair in shift. The
       platform also bars the scan flops and clock gates.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. The flow
       allows the scan flops and clock gates and bars ``DFFHQx4``.
     - flow runs at placement and after the clock tree, shift-mode hold from
       sign-off
     - passed: ``signoff-7`` reads shift-mode hold +5.9 ps at FF, +17.1 ps
       at TT and +30.3 ps at SS (-7.4 ps at FF in ``signoff-2``);
       ``signoff-15`` reads +10.1 ps at FF, +17.3 ps at TT and +28.3 ps at SS
   * - S1
     - Window expiry and a forced close mark lines A and C closed in one
       cycle. While A waits for the drain FIFO, a full-line write to A's
       address opens line B, which enters first with its own close, and A's
       older data lands last.
     - high
     - A line closes only in the cycle its index enters the drain FIFO, one a
       cycle, and stays open to merges until then. A second line on one
       address opens only after the first has closed.
     - message model variant 3, hazards run (forty open lines closed at once,
       then a full-line write to one of them)
     - passed: model, hazards
   * - S2
     - Line L holds bytes 0 to 7. A write to bytes 40 to 47 is accepted, L
       closes, and AW takes AWLEN 0 from the byte-valid row before that
       write's data lands, so bytes 40 to 47 never reach memory.
     - high
     - Each line keeps two half-used flags, set from every accepted write's
       byte enables in its decision cycle. AWADDR and AWLEN come from these
       flags only.
     - pipeline model variant 5, hazards run (late data for the high half of
       a line that a read closes, AWLEN and memory checked)
     - passed: model, hazards
   * - S3
     - A read whose address shares its hash with a steady write stream waits
       for the hash counter to reach zero, which never happens.
     - high
     - The read waits for a drain number fixed when it is accepted. A read
       that misses the line table takes the number of the youngest matching
       entry of the outstanding-write FIFO, so it never waits for a later
       write.
     - message model variant 4, hazards run (read behind a stream of 600
       full-line writes with a B latency of 150 cycles)
     - passed: hazards, read answered after 119 cycles with 541 writes still
       queued. The model checks the earlier hash-counter rule (Model check,
       section Where the RTL differs).
   * - S4
     - The ``clk`` side resets and clears its acknowledge toggle. The edge
       reaches the ``hclk`` side one cycle before the reset status does, and
       a pending register read completes with stale data and OKAY.
     - medium
     - Received toggles pass two more registers than the ready flag, and each
       side clears its toggle and its record of the other's while it sees the
       other in reset. A transfer sampled in the last cycles of the ``hclk``
       reset is held with wait states and served.
     - reset and handshake runs (each reset at its minimum length in each
       cycle of a register access, and an access in the first cycle after
       each reset)
     - passed: reset, handshake

The partial-write credit change of the ECO version was reviewed in the same
way, against the requirements and the change's own specification alone, by
working concrete cases through it cycle by cycle. The review reported four
faults, eight ambiguities and four remarks. Each was then decided against the
patched RTL, the ECO message model and directed simulations of the ECO copy.
None of them showed a fault of the RTL. It already applies one credit rule
with three sources, raises the landing flag from the write-wait queue whatever
the beat's byte enables, and fixes the class of a command when it is decoded.
Rows E1 to E11 are the findings that showed a fault or a real ambiguity of the
text, and the Specification and the Interface document were corrected for each.
The others were already settled by the design and the frozen text: the class of
a write under ``hrst_n`` or a window change, the depth of the write-wait queue
and its stall, MMIO write data under ``axil_wready`` back-pressure, and the
two clauses of the definition of a partial write.

The ECO rows rest on ``make model-eco`` (no error, 9,856,520 states) and on
the ECO testbench: ``make eco-bench`` passes 12 of 12 runs, whose run
``test=credits`` holds a case for each row but E9 (run ``eco-bench-2``). Row E9
rests on the ECO layout ``route-eco-6``, built on ``route-9``, and its sign-off
run ``signoff-eco-6``, on ``route-eco-8`` and ``signoff-eco-8``, and on
``route-eco-9`` and ``signoff-eco-9`` of the clean run ``clean-4``, on
``route-eco-10`` and ``signoff-eco-10`` of the clean run ``clean-5``, and on
``route-eco-11`` and ``signoff-eco-11``, built on ``route-18``. A directed
simulation of the ECO RTL outside the testbench was used to decide the findings and is not counted as coverage.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 20 14

   * - id
     - failing case
     - severity
     - fix as built
     - covered by
     - status
   * - E1
     - ``pr_wr_mem`` P1 and P2 with their beats in cycles 0 and 1, a read in
       cycle 3. P1 lands in cycle 4 with the read's acceptance, and P2 in
       cycle 5 while a credit is owed. The text gave two separate rules, which
       offer two credits to one register in cycle 5, and one of the 8 credits
       is lost until ``rst_n``.
     - high
     - The credit unit loads its register from the acceptance, the landing or
       a non-zero owed count, and the count rises when an acceptance meets a
       landing. The Interface document states this as one rule.
     - credits run: two landings behind one read (pulses 5, 6 and 7) and
       behind reads in cycles 3, 4 and 5 (5 to 9), and 300 random commands
       with write beats 0 to 10 cycles late. The credit ledger checks every
       ECO run at the ports.
     - passed: credits run (``eco-bench-2``)
   * - E2
     - ``pr_wr_mem`` with its beat one cycle after the command. The text
       promised the credit in b + 3 = 4, but the beat cannot leave the data
       FIFO before D + 2 = 3, so it comes in cycle 5. The Interface document
       gave 5 and 6 cycles without a condition on the beats.
     - low
     - The Interface document gives the cycle in which each beat is taken and
       the pulse at max(c + 5, b + 3) and max(c + 6, b\ :sub:`1` + 4,
       b\ :sub:`2` + 3).
     - credits run: ``pr_wr_mem`` with its beat 2 cycles before, and 0 to 4
       cycles after, the command, and seven beat pairs of a partial
       ``write_mem.be``, each placed in exact cycles
     - passed: credits run, pulses 5, 5, 5, 5, 6 and 7, and 6, 6, 6, 6, 6,
       7 and 8 cycles after the command
   * - E3
     - The link holds 3 command credits and partial writes hold 5 when
       ``rst_n`` is asserted. A link that keeps its 3 holds 11 after the
       release and overruns the 8-entry command FIFO.
     - high
     - The Interface document requires the link to clear its credits at
       ``rst_n``. The bridge drops every credit it holds and returns 8 and 8.
     - credits run: ``rst_n`` for 16 cycles with five partial writes waiting
       and 3 credits at the link, and ``rst_n`` falling in each of the 8
       cycles of the credit release after a reset. Credits are counted after
       each release.
     - passed: credits run, 8 command credits in 8 consecutive cycles and 8
       data credits each time, overflow bits clear
   * - E4
     - A partial write is accepted and the link holds its beat across
       ``rst_n``. Sent after the release, the beat is taken as beat 0 of the
       next ``write_mem`` and written to memory. The frozen version has the
       same exposure.
     - high
     - The Interface document requires the link to discard at ``rst_n`` every
       beat it has not sent, for the frozen and the ECO version.
     - credits run: ``pr_wr_mem`` with its beat held across ``rst_n``, which
       the link model discards, then a ``write_mem``, memory checked
     - passed: credits run, the ``write_mem`` line holds its own 64 bytes and
       the dropped write's line is untouched
   * - E5
     - ``rst_n`` falls in the cycle in which a landing's credit pulses. The
       pulse stays on ``tl_cmd_credit`` up to the next ``clk`` edge, and a
       link that counted it would hold 9 credits after the release.
     - high
     - The Interface document states that both credit outputs can stay high
       up to the first or second ``clk`` edge after ``rst_n`` falls and that
       the link, being in reset, ignores them. This holds for the frozen
       version too.
     - credits run: ``rst_n`` falling in cycles 3 to 7 after a ``pr_wr_mem``
       and in cycles 1 and 2 of a ``rd_mem``. In every run no credit may be
       high from the third ``clk`` edge of a reset.
     - passed: credits run, the landing credit reaches the link only when
       ``rst_n`` falls in cycle 6 or later, and exactly 8 credits follow each
       release
   * - E6
     - ``write_mem.be`` with ``be`` = 0x0000_0000_FFFF_FFFF, whose second
       beat enables no byte. With the credit tied to the macro write, a write
       skipped by the clock gating returns no credit.
     - high
     - ``partial_landed`` comes from the write-wait queue entry when the last
       beat is taken, whatever its mask. The macros skip empty writes.
     - credits run: ``write_mem.be`` with each half alone (credit in cycle 6)
       and both back to back (6 and 8), memory checked
     - passed: credits run
   * - E7
     - P1 (bytes 0 to 31 of line A) waits for its beat, A closes, and P2
       (bytes 32 to 63) opens a second line on A. The text said that A's W
       beats wait for every pending write and did not say that A's AW leaves
       first, so one held beat holds the W channel.
     - low
     - The Specification states that a closing line leaves the compare, that
       its W beats wait for writes pending on that line only, that the second
       line drains after it, and that a held beat holds the W channel.
     - credits run: a second line opens on the address of a closed line
       whose write waits, with and without overlap, and pulses, drains, AW
       order and memory are checked. A line closed after the waiting line
       must send its W data after it.
     - passed: credits run, pulses 43 and 44, two drains in close order, the
       closed line's AW ahead of the held beat and no W data before the
       landing
   * - E8
     - The credit of a partial write was given a cycle, but pulses carry no
       command, so no testbench can check it. The bound on the owed count
       left out the credit register.
     - medium
     - The Interface document gives the rule in A(n), L(n) and C(n). The
       Specification gives the conservation of the 8 credits and shows that
       the count stays at 6 or less after the release.
     - credit ledger in every ECO run, which bounds the credits at the ports.
       Seven landings among 24 reads with exact pulses, whose schedule leaves
       5 credits owed. The testbench may not reach inside the bridge, so the
       count itself is not read.
     - passed at the ports: credits run, highest owed count 5. A count of 6
       needs a link that spends a credit in the cycle of its pulse and was
       not reached.
   * - E9
     - The acceptance now reaches the credit register through the partial
       mask and the count through an adder. Generic synthesis of the patch
       places ``cmd_pop`` 5 gates from the credit register and 10 from the
       count, against 1 and 1 in the frozen version, in the merge cone.
     - medium
     - The class is registered at ingress. The ECO netlist must make
       ``cmd_pop`` the select of one multiplexer at each register.
     - ECO timing on both paths, equivalence of the ECO netlist with the
       patched RTL
     - passed: in ``route-eco-6`` the changed registers, the credit register
       and the count among them, read +34.6 ps of setup (at
       ``u_credit.cmd_initial[3]``) and +35.4 ps of hold at SS after the
       first round's routing. ``signoff-eco-6`` passes every setup and hold
       item (worst +1.7 ps at SS and +5.9 ps at FF) and its rtl check, which
       compares the ECO netlist with the patched RTL (6 of 6 items). In
       ``route-eco-8``, built on the clean run's ``route-11``, the changed
       registers read +26.4 ps of setup at SS and +11.8 ps of hold at FF
       after the second round's routing; ``signoff-eco-8`` fails hold by
       2.3 ps at FF at ``dr_aw_addr[11]``, a register outside the change,
       inherited from ``route-11`` (run ``hold-slew-1``). In the clean run
       ``clean-4``, ``signoff-eco-9`` reads the credit registers at +81.9 to
       +89.5 ps of setup at SS (``u_credit.cmd_initial[3]`` +84.9 ps), passes
       every hold item (+9.6 ps at FF) and its rtl check (6 of 6 items), and
       fails setup by 0.5 ps at one register outside the change,
       ``dr_aw_addr[13]``, the frozen version's worst path. The flow read
       ``u_credit.cmd_initial[3]`` at +1.1 ps after the second round's routing
       of that run; its final stage then swapped 15 cells within 8 ps of setup
       to SLVT, 9 of them on that path, and the flow's timing of the final
       database reads +84.9 ps there, as sign-off does (run ``clean-5``). In
       the clean run ``clean-5``, ``signoff-eco-10`` passes every setup and
       hold item (worst +10.6 ps at SS, +10.0 ps at FF), reads the credit
       registers at +42.9 to +93.1 ps of setup at SS
       (``u_credit.cmd_initial[3]`` +42.9 ps, as the flow read after
       routing), and passes its rtl check (6 of 6 items) and the frozen-layout
       check (5 of 5). On ``route-eco-11``, ``signoff-eco-11`` passes every
       setup and hold item (worst +13.0 ps at SS, +8.8 ps at FF), its rtl
       check (6 of 6 items) and the frozen-layout check (5 of 5), and the
       flow reads the changed registers at +71.0 ps of setup and +38.8 ps of
       hold at SS after the second round's routing. No bench case applies.
   * - E10
     - "Within 3 cycles of its pulse" reads as cycle p + 2 or p + 3, and one
       ``pr_wr_mem`` per cycle is more than the x8 link's 30.1 bytes a cycle,
       so the link had no budget at its own rate.
     - low
     - The Interface document defines the link's delay d, the rate
       8 / (5 + d) and the limit at the link's rate.
     - credits run: 300 ``pr_wr_mem`` (pl 5) with the link's delay d at 3
       and at 6, and 300 partial ``write_mem.be`` at d = 10, two to each line
     - passed: credits run, 1.000, 0.727 and 0.491 commands per cycle against
       1, 8 / 11 and 0.5, each within 2%
   * - E11
     - A partial write is accepted with its beat held, and a read of the same
       bytes follows. The text did not say when the write is answered.
     - low
     - The Interface document states that the response leaves after the
       landing, 5 cycles later without contention, and refers to Ordering for
       the read.
     - credits run: ``pr_wr_mem`` with its beat 40 cycles late, a ``rd_mem``
       and a ``pr_rd_mem`` of its line behind it, response cycles and read
       data checked, and a ``pr_wr_mem`` alone
     - passed: credits run. The write is answered in cycle 47, 5 cycles after
       its landing, and both reads after the landing with its bytes. Alone,
       the credit comes in cycle 5 and the response in cycle 9.
