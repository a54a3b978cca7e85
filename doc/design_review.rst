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
and low for lost performance on some traffic. A row is covered once a test
listed for it has run and passed, and open until then.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Full-line writes at one line every two cycles, each line held until
       its B response. With 48 lines and a B latency of 120 cycles the rate
       falls to 48/127 = 0.38 lines a cycle.
     - high
     - A line is freed when its last W beat has been read. Writes awaiting B
       are counted in 64 counters indexed by a hash of the line address.
     - workload run with a B latency of 150 cycles, write_cycles_per_line at
       most 2.0
     - open
   * - R2
     - Lines 9 (address X, older data) and 3 (address X, newer data) are both
       closed while AWREADY is low. Their ages tie, the lower index wins, and
       the older data reaches memory last.
     - high
     - Closed lines drain strictly in the order in which they closed, from a
       64-entry FIFO of line indices.
     - model/messages.m, merge run (two lines on one address with AWREADY held
       low, memory checked)
     - open
   * - R3
     - A partial write to X is answered from the line buffer, and an MMIO
       doorbell then overtakes the open line. The accelerator reads old data
       at X.
     - high
     - An MMIO command closes every open line and waits for the B response of
       every write accepted before it.
     - model/messages.m, mmio run
     - open
   * - R4
     - Tags run out, or the drain holds the byte-valid port. Every stalled
       cycle forces another line to close, and merging collapses across all
       open lines.
     - medium
     - Only a stall for want of a free line forces a close. Tag and port
       stalls wait.
     - backpressure runs (four partial-write streams with response credits
       withheld, lines close only when full, timed out or needed)
     - open
   * - R5
     - A partial write with a merge window above zero reaches AW after the
       window plus 7 cycles, against a limit of 8.
     - medium
     - A partial line also closes when the drain FIFO and AW are idle and no
       write waits.
     - latency run, including a partial write
     - open
   * - R6
     - 32-byte writes that fill one half of a line drain as two beats, which
       halves the W rate for such traffic.
     - low
     - A line with valid bytes in one half only drains as one beat.
     - merge run (half-line writes, AWLEN checked)
     - open
   * - R7
     - Allocating a line needs a clear and a masked set of its byte-valid row
       in one cycle, on one write port.
     - low
     - Allocation writes the whole row with the write's own byte enables as
       data.
     - model/pipeline.m, merge run (allocation right after a merge to another
       line)
     - open
   * - R8
     - The 128x64 macro is 8.36 um by 33.6 um with its pins on a long edge.
       Four of them turned to face north span 134 um in a 92 um arm, and a
       third line-buffer stack has no channel.
     - high
     - Macros stand in R0 or MY only. The response buffer is two columns of
       two facing one channel, and the line buffer has two channels.
     - flow/check_floorplan (orientation, overlap, channel width)
     - open
   * - R9
     - A registered AXI ready takes each W beat twice, or halves the rate to
       13.6 GB/s.
     - high
     - Ready inputs are used in the cycle they arrive and drive only the
       select of the pin and skid registers.
     - backpressure runs (ready toggled at random on every AXI channel), flow
       run at placement (ready input paths)
     - open
   * - R10
     - Counted from the input register, an AW loaded in cycle 7 reaches the
       pins 8 cycles after the command, with no stage to spare.
     - medium
     - Latency is measured pin to pin. AW leaves when the line closes, and the
       long leg to the west edge fits in one cycle.
     - latency run
     - open
   * - R11
     - 2,422 macro inputs with 50 ps of hold at FF need 4,800 to 12,100
       buffers, 16 to 31% above the cell estimate.
     - medium
     - Tree and hold cells are counted in the 48,000. Hold is repaired with
       delay cells, and the macro clock pins join the register tree.
     - flow runs at placement and after the clock tree (placed cells, hold
       cells, utilization)
     - open
   * - R12
     - The ``hclk`` domain has about 150 flops, so chain 15 cannot come within
       10% of the ``clk`` chains of about 725.
     - medium
     - Chains 0 to 14 are balanced within 10%, and chain 15's length is
       stated.
     - flow/check_floorplan (chains), scan shift simulation
     - open
   * - R13
     - A write hits line L in cycle 1 and a read closes L in cycle 2. The
       drain reads L before the write lands and frees it, and the answered
       write is lost.
     - high
     - W beats are read only when no accepted write to the line lacks its
       data. A line closing in a cycle is not open to that cycle's compare.
     - model/pipeline.m, hazard run (read hit, window expiry and forced close
       in each of the three cycles after a write hit)
     - open
   * - R14
     - The link leaves reset one cycle before the bridge. Its first egress
       credit falls in the bridge's last reset cycle and is lost, so a 64-byte
       read response never leaves.
     - medium
     - The bridge waits 16 cycles before its first ingress credit, and the
       link grants credits only after seeing it.
     - reset runs (credit pulses in each cycle around release)
     - open
   * - R15
     - With ``scan_en`` held at 1 in the flow, no clock edge passes the clock
       gates, and over half the flops get no hold repair in shift. The
       platform also bars the scan flops and clock gates.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. The flow
       allows the scan flops and clock gates and bars ``DFFHQx4``.
     - flow runs at placement and after the clock tree, shift-mode hold from
       sign-off
     - open
   * - S1
     - Window expiry and a forced close mark lines A and C closed in one
       cycle. While A waits for the drain FIFO, a full-line write to A's
       address opens line B, which enters first with its own close, and A's
       older data lands last.
     - high
     - A line closes only in the cycle its index enters the drain FIFO, one a
       cycle, and stays open to merges until then. A second line on one
       address opens only after the first has closed.
     - model/messages.m, hazard run (flush and fence closing several lines
       with repeated addresses)
     - open
   * - S2
     - Line L holds bytes 0 to 7. A write to bytes 40 to 47 is accepted, L
       closes, and AW takes AWLEN 0 from the byte-valid row before that
       write's data lands, so bytes 40 to 47 never reach memory.
     - high
     - Each line keeps two half-used flags, set from every accepted write's
       byte enables in its decision cycle. AWADDR and AWLEN come from these
       flags only.
     - model/pipeline.m, merge run (write to the other half just before the
       close with its data delayed, AWLEN and memory checked)
     - open
   * - S3
     - A read whose address shares its hash with a steady write stream waits
       for the hash counter to reach zero, which never happens.
     - high
     - The read waits for a drain number fixed when it is accepted, not for
       a counter to drain.
     - model/messages.m, hazard run (read under a continuous write stream on
       the same hash)
     - open
   * - S4
     - The ``clk`` side resets and clears its acknowledge toggle. The edge
       reaches the ``hclk`` side one cycle before the reset status does, and
       a pending register read completes with stale data and OKAY.
     - medium
     - Received toggles pass two more registers than the reset status. Each
       side reloads its reference from the received toggle while either side
       is in reset, and the ``hclk`` side for two cycles more.
     - reset runs (each reset at its minimum length in each cycle of a
       register access, and an access in the first cycle after each reset)
     - open
