Specification
=============

The bridge (``lpcb``) joins one OpenCAPI 3.1 host port to the accelerator.
Host MMIO and LPC memory commands arrive from the port's transaction layer
(TL) on credit-based channels. Memory traffic leaves as AXI4 with 256-bit data
toward accelerator memory, and MMIO leaves as 64-bit AXI4-Lite toward the
accelerator's registers. The bridge's own configuration and error status are
reached over AHB-Lite on the fabric clock. The chip has two host ports with one
bridge at each. The bridge is one flat ASAP7 block at 850 MHz, and its module,
layout level and sign-off configuration are all named ``lpcb``.

The bridge moves one 256-bit beat per cycle in each direction. That is one
64-byte line every two cycles, or 27.2 GB/s each way, which is above the
25.6 GB/s of an x8 link at 25.6 Gb/s per lane. The rate holds while the
memory's R latency is at most 102 cycles, because 64 tags must cover the
reads' round trip, and its B latency at most 248 cycles (see Throughput). A
command that meets no contention has its AXI4 or AXI4-Lite request valid on the pins at most 8 cycles
after the cycle in which it was valid on the TL pins.

Ports, flit formats, registers and the ordering seen by the host are defined in
the Interface document. This document describes how the bridge meets them.

Data flow
---------

Commands are decoded and checked against the two address windows on their way
from the TL pins into the input register, and write data beats are captured
in an input register of their own. Both enter a command FIFO of 8 entries and
a data FIFO of 8 beats, built from flops. The command at the head of the FIFO
is given one of 64 tags. A memory write is compared with
every open line of the merge unit. It merges into the open line with its line
address or takes a free line, and its bytes are written into the line buffer.
The host's write response is sent as soon as the bytes are in the line buffer.
A line that closes is queued for draining and leaves as one AXI4 write burst
(AW, then one or two W beats). Its B response arrives later and is matched to
the line by its drain number, not to the host command.

In the decode cycle (cycle 0) the ingress masks ``pa`` with the size of the
window that it hits and carries the result, bits 47:12 of the address within
the window, in the decoded entry beside ``pa[47:0]``. A decoded entry is 184
bits. Lines are keyed on that address, the outstanding-write hash and the
read's hash are taken from it, and the command queue gets it, so the AW, AR and
AXI4-Lite addresses are those of the decode window.

A memory read is written into the tag table and the command queue and issues
as an AXI4 read with the tag as ARID. Read data returns on R, out of order
between tags, and is written into the response buffer at row {tag, beat}. The
response scheduler sends each finished tag back as a response flit followed by
its data beats. An MMIO command takes the same queue and is carried out by the
AXI4-Lite master, one at a time. A command that fails decode takes a tag, is
answered with a fail response and reaches no AXI port.

The tag table keeps each tag's capptag, kind and fail code in one macro and
the command's ``pa[47:0]`` in the other. The scheduler reads both when the
response leaves, and the address of a response with fail code 0x8 is loaded
into ``ERROR_ADDR_LO`` and ``ERROR_ADDR_HI`` under the rule of the Interface
document.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 28 52

   * - unit
     - module
     - function
   * - ingress
     - ``lpcb_ingress``
     - TL input registers, command and data FIFOs, decode, window check
   * - merge
     - ``lpcb_merge``
     - line table and compare, accept-or-stall decision, byte-enable check,
       line closing, drain and drain numbers
   * - line buffer
     - ``lpcb_line_buffer``
     - eight line data macros and the byte-valid macro
   * - tag table
     - ``lpcb_tag_table``
     - free tag pool and per-tag context in two macros
   * - command queue
     - ``lpcb_cmd_queue``
     - reads and MMIO commands in order, in two macros, with the waits on
       drain numbers
   * - AXI4 master
     - ``lpcb_axi_master``
     - AW, W, B, AR and R pin registers with skid registers
   * - MMIO
     - ``lpcb_mmio``
     - AXI4-Lite master, one request outstanding
   * - response buffer
     - ``lpcb_rsp_buffer``
     - read data in four macros indexed by tag and beat
   * - response scheduler
     - ``lpcb_rsp_sched``
     - picks finished tags, formats response flits and data beats, frees tags
   * - credits
     - ``lpcb_credit``
     - ingress credit returns and egress credit counts
   * - registers
     - ``lpcb_csr``, ``lpcb_ahb``
     - register file on ``clk``, AHB-Lite slave on ``hclk``, handshake between
       them
   * - wrappers
     - ``lpcb_ram_64x64``, ``lpcb_ram_128x64``, ``lpcb_clock_gate``,
       ``lpcb_sync``, ``lpcb_reset_sync``
     - macros, clock gates, synchronizers

Pipeline
--------

Cycles are counted on ``clk`` from the cycle in which the command is valid on
the TL pins (cycle 0). The command is decoded and checked against the address
windows in cycle 0, between the pins and the input register, and the decoded
entry is captured at the end of that cycle. In cycle 1 the decision is made at
the head of the command FIFO, which is the input register itself when the FIFO
is empty. Tag allocation and the compare against every line run in that cycle.
The FIFO's empty flag, which selects the head, has a register of its own. An accepted command's credit is registered at the end of cycle 1 and
pulses on ``tl_cmd_credit`` in cycle 2.

The table gives the schedule of each command type without contention. The
write beats of a full-line write are on ``tl_dat`` in cycles 0 and 1, and the
beat of a partial write in cycle 0.

.. list-table:: Command schedule
   :header-rows: 1
   :widths: 6 23 23 24 24

   * - cycle
     - memory read
     - MMIO read or write
     - full-line write
     - partial write
   * - 0
     - on the TL pins
     - on the TL pins
     - on the TL pins
     - on the TL pins
   * - 1
     - decision: no line holds the address, so the read closes nothing
     - decision: no line is open, so the fence is met at once
     - decision: a line is taken and closes at once, its index enters the
       drain FIFO, both half-used flags are set
     - decision: a line is taken and opens, one half-used flag is set
   * - 2
     - tag context and queue entry written with the wait found from the
       outstanding writes, the entry bypasses the empty queue to its head
     - as for a read, waiting for the last drain number
     - AW register loaded from the drain FIFO head
     - the idle rule makes the line the close candidate
   * - 3
     - head issues, AR pin register loaded
     - head issues, AXI4-Lite pin registers loaded
     - beat 0 taken from the data FIFO, AW pin register loaded
     - beat taken from the data FIFO, the line closes and its index enters
       the drain FIFO
   * - 4
     - ``axi_arvalid`` on the pins
     - ``axil_arvalid``, or ``axil_awvalid`` and ``axil_wvalid``, on the pins
     - ``axi_awvalid`` on the pins, beat 0 written, beat 1 taken
     - beat written, AW register loaded
   * - 5
     -
     -
     - beat 1 written, the W beats follow once no write is pending on the
       line
     - AW pin register loaded
   * - 6
     -
     -
     -
     - ``axi_awvalid`` on the pins

The AW path from the drain logic at the inner corner to the AW pin registers on
the west edge is about 140 um long. A repeated wire crosses it in about 200 ps
at SS, so it takes no stage of its own.

.. list-table:: Latency without contention, pin to pin
   :header-rows: 1

   * - command
     - request
     - on the pins in cycle
     - cycles to spare against 8
   * - ``rd_mem``, ``pr_rd_mem`` to memory
     - AR
     - 4
     - 4
   * - ``pr_rd_mem``, ``pr_wr_mem`` to MMIO
     - AXI4-Lite AR, or AW and W
     - 4
     - 4
   * - ``write_mem``, and ``write_mem.be`` with all 64 enables set
     - AW
     - 4
     - 4
   * - ``pr_wr_mem`` and any other ``write_mem.be`` to memory
     - AW
     - 6
     - 2

"Without contention" means that the FIFOs and the command queue are empty, a
free line and a free tag exist, the AXI ready inputs are high, and a write's
data arrives no later than shown above. For a read it also means that no line
or outstanding write matches its address, and for an MMIO command that no line
is open and no write waits for its B response. The latency run sends each type
three times and measures 4 cycles for every type except ``pr_wr_mem`` to
memory, which takes 6, so ``command_latency_cycles`` is 6 against the limit of
8.

Throughput
~~~~~~~~~~

One line every two cycles holds for full-line writes and for partial writes
that fill their lines. At that rate a stream of full-line writes uses half of
the command channel and all of the data channel. The decision takes one command
per cycle. Each of the eight line data macros has its own write port, and beat
0 of a line is written to macros 0 to 3 while beat 1 goes to macros 4 to 7, so
one beat enters per cycle. The drain reads one beat per cycle through the read
ports of the same macros. The byte-valid macro's single read port serves the
byte-enable check of a write that merges, and the drain of a partial line, once
per line. A full-line write allocates its line and needs no read, so a stream
of full lines leaves the port to the drain. A line that drains with some bytes
invalid holds the decision for one cycle of the byte-valid port, so partial
writes to separate lines run slower. AW carries one burst per line and W one
beat per cycle. A line is freed when its last W beat has been read from the
line buffer, so a line is held for about eight cycles without contention and 64
lines do not limit the rate.

Writes awaiting their B response are tracked outside the lines, in the
outstanding-write FIFO of 128 entries, and AW stalls while it is full. At one
line every two cycles that covers a round trip from AW to B of up to 256
cycles, which leaves a B latency of up to 248 cycles from the last W beat to
its B response. A write's tag is freed by its response to the host, which
leaves once the bytes are in the line buffer, so the B latency does not enter
the tag loop below. The latency run's write stream (full lines alone) and the
workload run both have a B latency of 151 cycles and measure 2.000 write cycles
per line. The write stream measures 2.000 up to a B latency of 248 cycles and
2.007 at 249 cycles.

While every write is accepted no later than the cycle in which its first beat
is on the pins, each beat leaves the data FIFO, and its credit is returned, at
most 3 cycles after the beat was on the pins. The 8 data credits therefore sustain one beat
per cycle only if the link sends a beat within 5 cycles of receiving a credit.
The command channel needs one command every two cycles and has the same 8
credits, so it has twice the margin.

Reads reach one line every two cycles while their round trip fits the tags. AR
carries one request per line, R delivers one beat per cycle, and the response
buffer writes one beat and reads one beat per cycle, each beat across all four
macros. ``tl_rdat`` sends one beat per cycle with the response flit in the
cycle of the first beat.

Every command holds a tag from its decision cycle until its response has left.
The tag is released in the cycle of the last data beat, or in the cycle after a
response without data, and can be allocated again two cycles later, because
the free pool and the offered tag are each registered. Let L be the memory's R
latency, counted from the cycle of the AR handshake to the cycle of the first R
beat. A read without contention is decided in cycle 1, its AR handshake is in cycle 4 and
its last ``tl_rdat`` beat leaves in cycle L + 13, so it holds its tag for
L + 14 cycles. A full-line write is answered in cycle 10 and holds its tag for
12 cycles. The workload alternates reads and full-line writes, so 64 tags must
hold one read and one write for each line, and the rate is the larger of 2 and
(L + 26) / 64 cycles per line. One line every two cycles therefore holds for L
up to 128 - 26 = 102 cycles. Writes share the command FIFO with the reads, so a
read stalled for want of a tag holds back the writes behind it, and both
directions run at the read rate.

The workload run has L = 97 and the tag-bound run L = 151, both with a B
latency of 151 cycles. The tag-bound run fails unless its read and write rates
are within 2% of (151 + 26) / 64 = 2.766 cycles per line. The other rows were
measured with the R latency changed in a copy of the bench.

.. list-table:: Rate against R latency
   :header-rows: 1

   * - L (cycles)
     - predicted
     - write cycles per line
     - read cycles per line
     - run
   * - 81
     - 2.000
     - no writes
     - 2.000
     - latency run, read stream alone
   * - 97
     - 2.000
     - 2.000
     - 2.000
     - workload run
   * - 102
     - 2.000
     - 2.000
     - 2.000
     - copy of the workload run
   * - 103
     - 2.016
     - 2.017
     - 2.017
     - copy of the workload run
   * - 111
     - 2.141
     - 2.150
     - 2.150
     - copy of the workload run
   * - 121
     - 2.297
     - 2.298
     - 2.298
     - copy of the workload run
   * - 151
     - 2.766
     - 2.752
     - 2.753
     - tag-bound run

With both directions at one line every two cycles the link must grant one
response credit and one read data credit every cycle.

Merge unit
----------

The merge unit holds ``MERGE_LINES`` lines, 48 in this design. Every field that
the decision compares is in flops, because all lines are compared in one cycle.
The line data and byte-valid rows are in the line buffer macros.

.. list-table:: Line table, per line
   :header-rows: 1
   :widths: 20 8 72

   * - field
     - bits
     - meaning
   * - line address
     - 42
     - AXI4 address bits 47 to 6
   * - state
     - 2
     - open and closed flags, free when neither is set
   * - full
     - 1
     - all 64 bytes are valid
   * - half used
     - 2
     - some write accepted into the line has an enable in bytes 0 to 31, or in
       bytes 32 to 63
   * - close request
     - 1
     - a flush, or a byte-enable check that found the line full, asks for a
       close
   * - age
     - 2
     - window ticks since the line opened, saturating at 3

The table holds 64 lines of 50 bits, or 3,200 flops.

Decision
~~~~~~~~

In the decision cycle the head command's line address is compared with every
line. A write that hits an open line merges into it. A write that hits no open
line takes the free line offered by a register, which is loaded one cycle ahead
with the lowest free line other than the one it offers, so a line is never
offered twice. A write does not merge into a closed line. Two lines with one
address can exist only when the older one is closed, because a write to an
address that has an open line always merges.

A ``write_mem.be`` whose enables are all zero takes a tag but no line. Its beats
are taken from the data FIFO in turn and dropped, and it is answered with
``mem_wr_response`` once they have been taken.

The head command stalls in these cases:

* a write hits no open line and no free line is offered,
* no tag is free,
* the drain has reserved the byte-valid read port for the next cycle,
* a command with data beats finds fewer than three free entries in the
  8-entry queue of writes waiting for their data, counted without the write in
  the decision register, so at most seven writes wait for their data beats,
* a read or MMIO command finds the command queue full,
* an MMIO command finds a line open, while the fence closes them, or finds an
  earlier command still waiting for data beats,
* an MMIO write's data beat is not yet at the head of the data FIFO.

Only the first case forces a line to close, and only while every line is open
and no other close is pending, because a closed line will be freed without
help. The line chosen is the first of the open lines with the greatest age.
The other stalls wait without closing anything, so a shortage of tags or of
the byte-valid port does not collapse merging. A memory write does not wait
for its data beats. It is accepted without them and waits in the queue of
writes waiting for data until its beats arrive.

A write is pending on its line from its decision until its last beat is in the
line buffer. That is while it is in the decision register, while it waits for
its data, and in the cycle in which its last beat is written. These three
places are searched for the line, so no count is kept per line.

An accepted command returns its command credit through a register loaded in the
decision cycle. The link's credit loop has no room for a further stage, so no
register may be added between the FIFO head and that credit register. The
compare, the stall decision and the credit form the merge cone, whose budget is
derived under Budgets.

Partial-write credits (ECO version)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO version returns the command credit of a partial write once the write's
bytes are in the line buffer. The Interface document, section Partial-write
credits (ECO version), defines the partial write, the landing cycle and the
credit rule. This section describes how the bridge implements them.

The class is decoded in cycle 0 with the window check and is carried in the
command entry as ``head_write`` set and ``head_full`` clear, so ``cmd_partial``
comes from the head register at the decision. A register write to a window, or
a reset of ``hclk`` alone, which leaves the ``clk`` registers as they are,
cannot change the class of a command already decoded.

A write reaches the write-wait queue through the decision register, so its
first beat can leave the data FIFO no earlier than cycle D + 2. A beat leaves
the data FIFO in cycle T into the line buffer's staging register and is written
into the line data macros in T + 1. A macro is written only when the beat
enables one of its bytes, but the queue takes the beat either way. In T + 1 the
queue raises ``partial_landed`` when the entry that it completed in T is a
partial write. The entry decides this alone: a one-beat write always, and a
two-beat write when either half of its enables has a bit clear.
``first_half_partial`` keeps the verdict on the first half until the second
beat is taken, because only the half being written is on the port
(``beat_wr_strb``). The entry holds the command's own enables and drop flag, so
this agrees with ``cmd_partial`` at the decision, and every accepted partial
write raises the flag exactly once.

The credit unit has one register behind ``tl_cmd_credit`` and the count of
owed credits (``cmd_initial``), which the reset loads with 8 and which also
sends the credits after reset. In every cycle after reset the credits held by
the link (``cmd_held``, which includes a command on its way to the input
register), the entries of the command FIFO, the partial writes accepted before
the cycle that have not raised ``partial_landed`` before it, the count and the
credit register add up to 8. Once the wait after reset has ended, the credit
register holds a credit whenever the count is not zero. The count rises only in
a cycle that accepts a command and lands a write, which hold two more credits,
so it rises only from 5 or less. It is 8 until the first credit after reset
leaves and 7 in the next cycle, and never exceeds 6 afterwards, so 4 bits never
wrap.

A landing waits only for its own beats and for the beats of the writes accepted
before it. The beat write has its own port on each line data macro, and the
staging register never stalls. The drain, AW back-pressure and B responses do
not reach the queue. An MMIO write's beat leaves the data FIFO in the cycle
after its decision, into its command queue entry, and an MMIO command is
accepted only while no earlier command owes beats, so ``axil_wready`` never
holds back a memory write's beat. The stalls under Decision hold a command in
the FIFO, where its credit stays as in the frozen version.

A line that closes while a partial write to it waits for its beat leaves the
compare, so a later write to its address opens a second line, which drains
after it. The closed line's AW can leave at once, but its W beats wait until no
write is pending on that line. One beat held by the link therefore holds the W
channel, and every drain behind that line, until it arrives. This is the
frozen version's behaviour, and the credit lands as described.

The acceptance (``cmd_pop``) is the latest input of the credit unit and reaches
two registers, the credit register and the count. In the frozen version it
enters each through one gate. The ECO netlist keeps that depth by making
``cmd_pop`` the select of one 2-input multiplexer at each register, with every
other input settled earlier:

* ``tl_cmd_credit`` is loaded with ``!cmd_partial || owed`` when ``cmd_pop`` is
  set and with ``owed`` otherwise. ``owed`` is set once the wait after reset
  has ended while the count is not zero or ``partial_landed`` is set.
* With ``cmd_pop`` set and ``cmd_partial`` clear, the count steps up when
  ``partial_landed`` is set. Otherwise it steps down when ``owed`` is set and
  ``partial_landed`` is clear.

Generic synthesis of the patched RTL, which knows no arrival times, places
``cmd_pop`` 5 gates from the credit register and 10 from the count, against 1
and 1 in the frozen version. The ECO must therefore be built in this form by
hand, and its timing shown on both paths.

The change is small enough for a metal ECO with spare cells. The merge unit
gains two flops (``partial_landed`` and ``first_half_partial``), a 32-input
AND and a few gates. The credit unit gains the masking of the acceptance
(``cmd_partial``, decoded from the FIFO head) and an increment input on
``cmd_initial``. Generic synthesis of the credit unit grows by 13 gates with
the same 40 flops, so the change is about 30 gates and two flops. The existing
registers keep their names.

Byte-enable check
~~~~~~~~~~~~~~~~~

The cycle after the decision, the byte-valid row of a write that merges is read.
In the next cycle the new row is formed and written, so the only write that can
still be writing the same row is the one just before, and its row is forwarded
in place of the macro data. The new bytes are written into the line data macros
under their byte enables. A byte that was already valid is overwritten, so a
line always holds the last accepted write to each byte. Each write that
replaces a valid byte increments ``OVERLAP_COUNT``. A write that takes a new
line reads nothing and writes the whole byte-valid row with its own byte
enables as data, so allocation needs no separate clear. A write that merges
writes ones under its byte enables with the macro's bit mask. A line whose 64
bytes are valid is marked full and asks for a close.

Closing lines
~~~~~~~~~~~~~

A line is closed in the cycle in which its index enters the drain FIFO, and at
most one index enters per cycle. A command closes its own line in its decision
cycle in two cases:

* a full-line write, which fills the line it takes,
* a read that hits an open line.

Every other close goes through a candidate register. Each cycle it is loaded
with the lowest open line that asks to close, and in the next cycle that line
closes unless the command closes its own line. A line asks to close when:

* a partial write has filled it,
* software has written ``CONTROL.flush``,
* an MMIO command is at the FIFO head,
* its merge window has expired,
* the idle rule holds: no write waits in the command FIFO, every line in the
  drain FIFO has had its AW loaded, the AW register is empty and no candidate
  is pending,
* it is the line chosen by a forced close.

The candidate is left out of the compare in the cycle in which it closes, so a
write to its address takes a new line. A full-line write closes its own line in
any case, so it may still merge into the candidate. A candidate whose cycle is
taken by the command's own close stays open and is picked again later. A line
waiting for its turn is still open and still takes merges. Because a second
line with one address opens only after the first has closed, lines with one
address enter the drain FIFO in the order in which they opened.

Each open line has a 2-bit age, cleared when it opens. One tick for all lines
comes every P = ceil(W / 2) cycles, where W is the merge window in ``CONTROL``,
and a window of 0 stops the ticks. A line expires at its third tick. The first
tick comes 1 to P cycles after the decision that opened the line, and the
candidate register adds two cycles, so with nothing ahead of it the line closes
2P + 3 to 3P + 2 cycles after that decision. That is between one and one and a
half windows, plus at most about three cycles and any wait for its turn. With
the reset window of 64 cycles a line closes 67 to 98 cycles after it opened.
The idle rule closes a partial line without waiting for the window, which
keeps a lone partial write within the latency limit. The window only bounds
how long a line can stay open while the write channel is busy.

Drain
~~~~~

Lines drain strictly in the order of the drain FIFO. A closing line's index is
held in a staging register for one cycle and written into its FIFO entry
after the decision cycle, and a read of that entry in the meantime takes the
staging register, so the drain sees each index in the cycle after it closes,
as before. The staging keeps the 64 entries off the decision path. The AW register is loaded
from the line at the head as soon as it is empty or being taken, unless 128
writes are outstanding. The address and burst length come from the two
half-used flags, which are final when the line closes because no write merges
into a closed line. With both flags set the burst is two beats at the line
address. With one flag set it is one beat at the address of that half. Every
line is opened by a write with at least one enable, so at least one flag is
set. The byte-valid row is not used for the burst length, because writes still
on their way to the line buffer have not yet set it.

After its AW is loaded, a line moves to the W side, and its W beats are read
from the line buffer only when no write is pending on it, so every write that
was accepted into the line, and answered, is in the data. A partial line
reserves the byte-valid read port one cycle ahead and reads its row with the
first beat, as WSTRB. A full line needs no row and sends WSTRB of all ones. The
line is freed when its last W beat has been read. Every write burst uses AWID
0, so the fabric keeps the bursts in order and their B responses return in
order.

Drain numbers and waits
~~~~~~~~~~~~~~~~~~~~~~~

Each line that enters the drain FIFO gets the next drain number from a 16-bit
counter, and the first line after reset gets number 1. AW numbers follow drain
numbers, because AWs leave in drain order. The AXI4 master counts B responses
in a second 16-bit counter. Since bursts and B responses stay in order, the
k-th B response belongs to line k. A waiting queue entry with number S is
satisfied when ``b_count - S``, taken as a signed 16-bit value, is zero or
more. An entry waits only for a number at most 176 ahead of ``b_count``
(192 at 64 lines), because at most the 48 lines are closed with their AW not
yet loaded and at most 128 AWs are without a B response. No comparison
therefore holds early.

The command queue compares its head and keeps a satisfied flag once the head
has been satisfied. It also keeps the latest drain number that any entry it has
taken waits for, which it compares with ``b_count`` in every cycle until it is
reached, and a counter of the entries at the front of the queue that are known
to be satisfied. While the latest number is reached the counter is loaded with
the number of entries in the queue, and it counts down as entries leave. The
head issues when it does not wait, when its own comparison holds, when it has
been satisfied, or when the counter is not zero. The latest number is compared
while its distance is small, and an entry that stays behind the head until its
own distance wraps is covered by the counter, so no entry waits for writes that
drain after the one it waits for, however long it stays behind the head.

A B response with ``bresp`` other than OKAY, or with a ``bid`` other than 0,
sets ``STATUS.write_error`` and records its drain number in ``ERROR_SEQ``,
because the host has already been answered.

Writes that have left the line table but have no B response yet are held in
the outstanding-write FIFO. It has 128 entries in flops, one for each AW number
modulo 128, and each entry holds a valid bit and a 12-bit hash of the line
address within the memory window (bits 17 to 6, 29 to 18, 41 to 30 and 47 to 42
of the address, XORed together). An entry is filled in the cycle after its AW
is loaded and cleared by its B response.

A read waits as follows:

* If a line holds its address in the decision cycle, open or closed, the read
  waits for the last drain number issued at the end of that cycle. An open
  line is closed by the read itself in that cycle, so its number is included,
  and so is the number of a closed line, which is never larger.
* Otherwise, if a valid entry of the outstanding-write FIFO holds the hash of
  its address, the read waits for the drain number of the youngest such entry.
* Otherwise it does not wait.

A write accepted before the read is in the line table from its decision until
its line is freed. The line's W beats are read only after its AW is loaded, so
its outstanding entry is valid at least two cycles before the line leaves the
table, and stays valid until the B response. Every earlier write that has no B
response is therefore found in one place or the other, and the read returns
every byte of every write accepted before it. Lines and entries hold only
writes accepted before the read, so the number waited for is fixed when the
read is accepted and writes accepted after it cannot hold it back. A hash match
of another address only makes the read wait for an earlier, unrelated write. A
write accepted after a read may or may not be seen by that read.

An MMIO command is a fence. It stays at the FIFO head while every open line is
closed, one per cycle, and is accepted only when no line is open. It then
waits in the command queue for the last drain number issued, so that the
AXI4-Lite request follows the B response of every write accepted before it, and
it issues only once the AR channel is empty. The queue issues in order, so a
waiting command also holds back the reads and MMIO commands behind it. Writes
are not in the queue and go on merging.

Size
~~~~

``MERGE_LINES`` is 48. The line buffer has room for 64 lines in eight macros
of 64 rows, so with these macros the parameter can move only between 48 and
64, and it is set to bring the placed cell count nearest 48,000. Each line
costs about 330 placed cells (60,110 placed cells at 64 lines in run
``placement-3``, 54,794 at 48 in ``placement-4``, both before the clock tree),
so no value in the range reaches 48,000, and 48 is the nearest. The planned
size is corrected instead: about 55,000 placed cells before the clock tree and
hold repair. No logic was added or removed to move the count. Throughput does
not depend on the number of lines, only the number of write streams that
merge at once does, and rows 48 to 63 of the line-buffer macros are unused.

Memories
--------

All 17 macros are 1R1W with a per-bit write mask, and ``clk`` drives both
their read and write clocks. A read is synchronous, with the data valid one
cycle after the read enable and held until the next read.

.. list-table::
   :header-rows: 1
   :widths: 16 16 19 7 42

   * - use
     - module
     - macro
     - count
     - organization
   * - tag context
     - ``lpcb_tag_table``
     - ``fakeregfile_64x64``
     - 2
     - 64 tags, capptag, kind and fail code (23 bits) in one macro, command
       address (48 bits) in the other
   * - command queue
     - ``lpcb_cmd_queue``
     - ``fakeregfile_64x64``
     - 2
     - 64 entries of 128 bits
   * - line data
     - ``lpcb_line_buffer``
     - ``fakeregfile_64x64``
     - 8
     - 64 lines of 512 bits, bytes 8k to 8k+7 of each line in macro k
   * - byte valid
     - ``lpcb_line_buffer``
     - ``fakeregfile_64x64``
     - 1
     - 64 lines of 64 bits
   * - response buffer
     - ``lpcb_rsp_buffer``
     - ``fakeregfile_128x64``
     - 4
     - 128 rows of 256 bits, row {tag, beat}, bytes 8k to 8k+7 of each beat
       in macro k

The 64x64 macro is 8.36 um by 28.0 um and the 128x64 macro 8.36 um by
33.6 um. Each has all its signal pins on one long edge, on M4, and its VDD and
VSS pins as M4 stripes across its width.

The kit's models of these macros have other ports, so the project simulates
its own behavioural models (``models/fakeregfile_64x64.sv`` and
``models/fakeregfile_128x64.sv``) with the LEF's pin names. In these models a
read of a row that is written in the same cycle returns unknown data, and the
RTL must bypass or avoid every such case:

* the byte-enable check reads a row that the previous write to the same line
  may be writing, and forwards that write's row,
* the drain reads line data and byte-valid rows only when no write is pending
  on the line,
* a tag becomes ready for the scheduler in the cycle after its last beat is
  written,
* a tag's context is read no earlier than the cycle after it is written, which
  matters for a failed command that is answered at once,
* the command queue does not read its tail row in the cycle in which it is
  written, and an entry for an empty queue bypasses the macros.

No state of the bridge is held in macro contents alone. Every valid bit,
pointer and counter is a flop, so a reset needs no pass over the macros.

The macros have a typical Liberty view only. Their timing is derated by 10% at
every corner, and every figure that depends on it is an estimate.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - drives
   * - ``clk``
     - func
     - 1.176 ns (850 MHz)
     - TL, merge, line buffer, AXI4, AXI4-Lite, register file
   * - ``hclk``
     - func
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - AHB-Lite slave only
   * - ``clk``, ``hclk``
     - shift
     - 10 ns (100 MHz)
     - scan shift

Register handshake
~~~~~~~~~~~~~~~~~~

The register file is on ``clk`` and the AHB-Lite slave on ``hclk``. An AHB
access crosses as a request toggle from ``hclk`` to ``clk`` and returns as an
acknowledge toggle. The address and write flag are held from the address phase
and the write data from the data phase until the next access, and the ``clk``
side holds the read data until its next read. The slave inserts wait states
until the acknowledge returns. Status, counters and the other read-only
registers are read the same way, and ``ahb_irq`` is the interrupt level carried
into ``hclk`` by a two-stage synchronizer.

A reset on one side must not produce a toggle edge that the other side takes
as a request or an acknowledge. Each side therefore sends a ready flag, low
while its own reset is applied, to the other through a two-stage synchronizer,
and the handshake obeys these rules:

* A received toggle passes through two more registers after its synchronizer.
  A toggle that a reset clears changes at the same edge as the ready flag, so
  the flag's change arrives first, after more than one and at most three
  destination periods, and the toggle's after more than three.
* A side acts on a received toggle only while it sees the other side ready.
* While a side is in reset, and while it sees the other side not ready, it
  clears its own toggle and its record of the last toggle it received. Both
  toggles and both records are then 0 when the two sides meet again.
* Every synchronizer and toggle register is cleared by the reset of the side
  that it is clocked on.
* After its own reset the ``hclk`` side waits two cycles, until the ready flag
  from ``clk`` has passed its synchronizer, before it starts a request.
* While the ``hclk`` side sees the ``clk`` side not ready it starts no request
  and answers every register access with ERROR, including the one in flight.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 18 52

   * - signal
     - direction
     - scheme
   * - ``rst_n``
     - pin to ``clk``
     - reset synchronizer, asynchronous assertion, two-stage release
   * - ``hrst_n``
     - pin to ``hclk``
     - reset synchronizer, asynchronous assertion, two-stage release
   * - ready flag of each side
     - both ways
     - two-stage synchronizer
   * - request toggle
     - ``hclk`` to ``clk``
     - two-stage synchronizer and two registers
   * - acknowledge toggle
     - ``clk`` to ``hclk``
     - two-stage synchronizer and two registers
   * - address, write data, write flag
     - ``hclk`` to ``clk``
     - held while the request is pending
   * - read data
     - ``clk`` to ``hclk``
     - held until the next read
   * - interrupt level
     - ``clk`` to ``hclk``
     - two-stage synchronizer

Every path into a synchronizer and every held word is bounded to 1.176 ns,
one ``clk`` period. A held word is sampled no earlier than three destination
periods after its toggle left, which is at least 3.5 ns, so all of its bits
have settled by then.

Clock tree
~~~~~~~~~~

The layout's ``clk`` tree is built in four steps. Each step finds its cells and
nets by query on the layout at hand, so no flow file names a cell or net of a
built tree.

* **Register tree.** The tree builder builds it over every register clock
  pin and clock gate. Its leaves are clustered to at most 16 sinks and 30 um,
  with BUFx12 buffers under a BUFx24 root. Clock wires are estimated on M5
  while the tree is built, and routed on M4 to M7. The 300 clock gates of the
  RTL sit in the tree with their registers behind them.
* **Far leaves.** The builder can hang a leaf buffer far off the net of its
  feed while a net of the same tree (the ungated tree, or the tree behind one
  clock gate) passes much nearer. A leaf more than 50 um from the driver and
  every other load of its feed's net moves to the nearest net of the same
  tree whose feed arrives within 10 ps of its own, provided that net passes
  at no more than half the distance. A feed that took leaves is then sized
  up, one drive step at a time and at most three steps, until its output edge
  at SS is no slower than the slowest edge among the leaf feeds before the
  moves.
* **Macro clock taps.** The register files' clock pins leave the clock net
  before the tree is built, because the builder would give them a tree of
  their own and clock them well ahead of their registers. Once the tree is
  built, each of the 34 pins gets a chain of BUFx12 buffers from one buffer
  of the ungated tree, its feed, as described below.
* **Repair rounds.** Each of the four repair rounds on the routed database
  reads the clock edges of the layout that it starts from and repairs them,
  as described below.

In the tree stage of ``route-10``, and again in that of ``route-11``, one leaf moved. The leaf of the AXI4 port
registers stood 71.2 um off its level-4 net and moved to the west level-4
net, 26.0 um off. With that leaf the net's buffer read an edge of 55.3 ps at
SS, against 51.8 ps for the slowest feed before the move, and it became a
BUFx16f. No other leaf more than 50 um off had a net of its tree within 10 ps
that passed at half the distance.

Register-file clock chains
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A register-file clock pin loads 25 fF, as much as about 40 flops. One BUFx12
therefore stands by the pin, 5.4 um (one M5 strap pitch) into the channel
from it, on the side away from the macro. A buffer at the pin itself would
stand at the channel's edge, where the rows begin: the two clock pins of a
register file lie one above the other, so both of its buffers would draw on
one rail end fed from one side, 3.5 um from the first strap, and on
``route-10`` that point read 3.39% of VSS with the register files at their
Liberty power (run ``taps-ir-1``). When the feed lies more than 20 um from the pin,
the chain also has a BUFx12 at the feed and more between, evenly spaced and at
most 50 um apart, so that no shared tree net carries the long wire. A single
tap standing at its feed drives the wire to the pin on its own net and leaves
a slow edge at the pin, and a single tap at the pin puts that wire on a shared
tree net and delays every register behind it.

Each pin has a planned arrival, taken at the fast corner on the early path:

* the read clock at the mean arrival of its clock's registers;
* the write clock 40 ps ahead of the read clock, because the register files
  ask 50 ps of hold on their write inputs. The same buffers and wires give
  66 ps at the slow corner (1.65 times as much, the ratio of the register
  tree's mean insertion delay between the corners), and setup into the macros
  pays that lead.

The feed is the buffer of the ungated tree whose arrival, with the chain's
delay added, lands nearest the plan. A picosecond of miss weighs as much as
4 um of chain. The chain's delay is counted as follows, at the fast corner:

.. list-table::
   :header-rows: 1

   * - part of the chain
     - delay counted
   * - BUFx12 at the pin, driving the pin's 25 fF (``macro_tap_delay``)
     - 25 ps
   * - each further BUFx12
     - 8.5 ps
   * - wire from the feed to the pin
     - 0.25 ps per um

These figures come from a trial tree stage on the placement of ``route-9``.
In that trial a BUFx4 at the pin read 63 to 65 ps of edge at SS and about
35 ps of delay, because of the pin's 25 fF, which is why the buffer at the pin
is a BUFx12.

.. list-table:: Register-file clock pins after the tree stage of ``route-11`` (placement estimates)
   :header-rows: 1

   * - figure
     - value
   * - read clocks, arrival at the fast corner, early
     - 217.5 to 235.7 ps, planned 224.0 ps
   * - write clocks, arrival at the fast corner, early
     - 174.5 to 195.6 ps, planned 184.0 ps
   * - edge at the pins, slow corner
     - 29.5 to 31.8 ps

Repair rounds
^^^^^^^^^^^^^

Each round reads every clock pin of the layout that it starts from at the
typical corner, with its extracted parasitics, because sign-off judges the
clock slew there (limit 60 ps). Every pin over 57 ps is listed, which leaves
margin for the rerouting, and the round treats the list as follows:

* Register and clock gate clock pins of one net that lie within 15 um of each
  other get one BUFx4 beside them on that net, so that their edge comes over
  a short wire.
* A net whose every load is listed takes the next stronger driver instead.
  A register-file clock pin behind its chain is such a net, so a pin over the
  target has its BUFx12 replaced by a BUFx16f, and by a BUFx24 in a later
  round if it is still over.
* The inputs of tree buffers are listed and left, because a buffer ahead of a
  tree buffer would delay its whole branch.

Electrical repair follows. It buffers a slow net but never sizes the flop
that drives it, so a flop whose loads still see an edge over 300 ps at SS then
takes the next drive strength of its own family. The libraries limit an input
edge to 320 ps. Hold repair with delay cells, and SLVT swaps while setup
fails at SS, close the round.

The register-file clock pins are held to the same 60 ps at the typical corner
as every register clock pin, although sign-off's clock slew figure counts only
the registers' clock pins. ``make check-layout`` reads every register-file
clock pin at TT, SS and FF. It fails a pin over 60 ps at TT, or a pin outside
the 9 to 227 ps over which the macros' Liberty tables are characterized at any
corner. With one tap buffer at its feed, 14 of the 34 pins failed at TT on
``route-9``, the worst at 157.8 ps, which the chains of BUFx12 cured. On the
final database of ``route-18`` every pin reads 20.4 to 24.8 ps at TT.

Spread and arrivals
^^^^^^^^^^^^^^^^^^^

The spread budget (section Budgets) counts every register and macro clock
pin, each write clock at its arrival plus its planned lead, so that it
measures how far the tree departs from its plan. ``make check-layout``
reports it with the arrivals themselves.

.. list-table:: ``clk`` arrivals of ``route-18`` (``make check-layout`` on its final database, port skew and clock slew from ``signoff-15``)
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - register and macro clock pins (13,604 of ``clk``): earliest, mean,
       latest arrival
     - 294.5, 389.0, 434.9 ps
     - 178.1, 235.9, 275.1 ps
   * - spread, write clocks counted with their planned lead (budget 120 ps)
     - 104.9 ps
     - 75.3 ps
   * - latest arrival (budget 500 ps)
     - 434.9 ps
     - 275.1 ps
   * - port skew of the 1,593 ``clk`` port registers (sign-off limit 58.8 ps)
     - 52.5 ps
     - 38.9 ps
   * - clock slew, worst register clock pin (sign-off limit 60 ps at TT)
     - 56.2 ps at TT
     -
   * - register-file clock pins (own limit 60 ps at TT)
     - 28.4 to 32.8 ps; 20.4 to 24.8 ps at TT
     - 16.4 to 20.6 ps

The earlier layouts of the same tree rules read spreads of 85.8 to 92.2 ps at
SS (``route-10`` to ``route-16``). The first repair round of ``route-11``
put six clock-slew buffers on leaf nets; one of them, ahead of 11 registers of the ``u_merge.aw_clk`` bank,
made their clock 26 ps later at FF (run ``hold-slew-1``).
On ``route-9``, with one tap buffer at each feed and named edits, the spread
was 105.8 ps at SS and 66.1 ps at FF, and the port skew 50.5 ps.

Resets
~~~~~~

Each reset is asserted asynchronously and released through its two-stage
synchronizer. The kit's scan flops have no asynchronous reset, so every other
flop takes the synchronized reset as a synchronous input, and a clock gate in
front of a reset register is opened by the reset. In test mode the
synchronizers are bypassed and the reset pins act directly.

A reset of ``clk`` alone (``rst_n``) returns every ``clk`` register to its
reset value. All lines and tags become free, the FIFOs and queues empty, the
drain and B counters zero and the registers take their reset values. Writes
that were answered but had not reached memory are lost, and the TL and AXI
neighbours are reset by the same pin. While it is asserted the bridge returns
no credit, drives no TL or AXI valid and holds the AXI4 and AXI4-Lite
``bready`` and ``rready`` low. The AHB-Lite slave answers register accesses
with ERROR from the time it sees the ``clk`` side not ready until it sees it
ready again, which is up to 4 ``clk`` and 4 ``hclk`` cycles after ``rst_n``
rises. After release the bridge holds its credits for 16 cycles and then
returns 8 command and 8 data credits, one of each per cycle. It starts with no
egress credits.

A reset of ``hclk`` alone (``hrst_n``) clears the AHB-Lite slave. The ``clk``
domain keeps running, traffic is not disturbed and the registers keep their
values. A register access in flight is abandoned. The slave raises
``ahb_hreadyout`` with OKAY at the first reset edge, and a read returns 0. A
request toggle that reached the ``clk`` side before the ready flag fell is
still carried out, so a write cut by ``hrst_n`` may or may not take effect. The
slave leaves reset when its synchronizer releases, 2 or 3 ``hclk`` cycles after
``hrst_n`` rises.

The master must drive IDLE while ``hrst_n`` is asserted, so a transfer that the
slave samples while its synchronized reset is still applied came after the pin
rose. The slave holds such a transfer with ``ahb_hreadyout`` low, and serves it
once it is out of reset and the ``clk`` side's ready flag has passed its
synchronizer. The hold covers two further reset edges, because the
synchronizer releases at the third edge after the pin rises when the pin rises
within the setup window of the first. A hold that still sees reset after those
two edges belongs to a new assertion of ``hrst_n``, and the transfer is then
dropped with ``ahb_hreadyout`` high, as AHB-Lite requires in reset.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must last long enough for every register of its domain to see it, and
for the other side of the handshake to clear its toggle before this side
samples it again. In the bounds below, T\ :sub:`c` is the ``clk`` period and
T\ :sub:`h` the ``hclk`` period, and the reset pin falls at time 0. The
registers of the reset domain, its ready flag and its toggle among them, take
their reset values at the first edge, within one period. A change at the
source appears at a two-stage synchronizer's output after more than one and at
most three destination periods. The synchronized reset is released at the
second or third edge after the pin rises, so the last edge at which it is still
applied comes more than one period after the pin rises, and the synchronizers
of the domain first sample after that edge.

For ``rst_n`` the sequence is:

1. ``clk_ready`` and the acknowledge toggle are cleared by T\ :sub:`c`.
2. The ``hclk`` side sees ``clk_ready`` low by T\ :sub:`c` + 3 T\ :sub:`h`, and
   clears its request toggle at its next edge, by T\ :sub:`c` + 4 T\ :sub:`h`.
   Until then it may still start a request.
3. The request toggle must be back at 0 before the ``clk`` side's synchronizer
   samples it, or the ``clk`` side takes the old level as a request. That
   happens after the last reset edge, more than L + T\ :sub:`c` after the pin
   fell for a reset of length L.

So L + T\ :sub:`c` >= T\ :sub:`c` + 4 T\ :sub:`h`, or L >= 4 T\ :sub:`h`. The
cleared acknowledge toggle needs less. It reaches the ``hclk`` side's last
register by T\ :sub:`c` + 5 T\ :sub:`h`, and the slave can first look at it two
``hclk`` cycles after it has seen ``clk_ready`` high again, which is more than
L + 2 T\ :sub:`c` + 2 T\ :sub:`h` after the pin fell, so
L >= 3 T\ :sub:`h` - T\ :sub:`c` suffices for it.

For ``hrst_n`` the roles are swapped. ``hclk_ready`` and the request toggle are
cleared by T\ :sub:`h`, the ``clk`` side clears its acknowledge toggle by
T\ :sub:`h` + 4 T\ :sub:`c`, and that must happen before the ``hclk`` side's
synchronizer samples after its last reset edge, more than L + T\ :sub:`h`
after the pin fell. So L >= 4 T\ :sub:`c`. The cleared request toggle reaches
the ``clk`` side's last register by T\ :sub:`h` + 5 T\ :sub:`c` and is looked
at only once ``hclk_ready`` is seen high again, which needs
L >= 4 T\ :sub:`c` - T\ :sub:`h`.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - bound
     - ``rst_n``
     - ``hrst_n``
   * - own registers, two edges with the reset applied
     - T\ :sub:`c`
     - T\ :sub:`h`
   * - the other side's toggle back at 0 before this side samples it
     - 4 T\ :sub:`h`
     - 4 T\ :sub:`c`
   * - this side's cleared toggle seen before the other side looks at it
     - 3 T\ :sub:`h` - T\ :sub:`c`
     - 4 T\ :sub:`c` - T\ :sub:`h`
   * - longest, at the specified clocks
     - 10 ns, 4 ``hclk`` or 8.5 ``clk`` cycles
     - 4.7 ns, 1.9 ``hclk`` or 4 ``clk`` cycles
   * - minimum in the Interface document
     - 16 ``clk`` and 5 ``hclk`` cycles, 18.8 ns
     - 4 ``hclk`` and 5 ``clk`` cycles, 10 ns

The own registers need two edges because the assertion is asynchronous to the
clock and the first edge can come too soon after it. Each minimum in the
Interface document holds the derived bound at any ratio of the two clocks,
because it counts the other clock directly, with one period to spare: 5
``hclk`` cycles against 4 T\ :sub:`h` for ``rst_n``, and 5 ``clk`` cycles
against 4 T\ :sub:`c` for ``hrst_n``. The 16 ``clk`` cycles of ``rst_n`` are
not needed by the bridge and are left to the TL link and the AXI neighbours,
which share the pin. The 4 ``hclk`` cycles of ``hrst_n`` are more than the
slave's own registers need.

Test and clock gating
---------------------

Every flop except those of the two reset synchronizers is a scan flop. The
flops are stitched into 16 chains by location after placement. The spare flops
that the layout places for the ECO (section Spare cells) are scan flops
(``SDFHx1``) with SE on ``scan_en``, stitched into the chains with the other
flops, so the ECO version's two new registers (``cmd_landed`` and
``u_merge.first_half_partial`` in the netlist) are scan flops in the chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
   * - 0 to 14
     - ``clk``
     - balanced, the longest at most 10% longer than the shortest; 904 or 905
       each
   * - 15
     - ``hclk``
     - every scan flop of the ``hclk`` domain, 88

Chain 15 cannot be balanced with the others, because the ``hclk`` domain is
small and its flops must shift on their own clock. No chain ends on the first
stage of a synchronizer.

The two modes are func (``scan_en`` = 0, ``test_mode`` = 0) and shift
(``scan_en`` = 1, ``test_mode`` = 1). Clock gates are the kit's ICG cells behind
``lpcb_clock_gate``, with the test enable tied to ``scan_en``. Every register
group with a load enable is gated: each line's address and state, the data
staging registers, the FIFOs and the register file.

The flow's SDC leaves ``scan_en`` and ``test_mode`` free. The timer passes no
clock edge through a gate whose test enable is held at 1, so case analysis in
the flow would leave the gated registers' shift paths without hold repair. The
sign-off modes set both pins by case analysis. The flow allows the kit's scan
flops and clock gates, which the platform bars by default, and bars
``DFFHQx4``, which has no scan twin.

Floorplan
---------

The outline is an L, a square bounding box with a square notch taken from its
northeast corner. The notch is a quarter of the box and holds the port's TL
and data-link controller, which the bridge wraps on the west and south. The
outline was frozen with the RTL at a 181.44 um box with a 90.72 um notch
(derived under Budgets, section Outline). The coordinates below were written
for the trial box of 184 um with a 92 um notch, with the origin at its
southwest corner; the floorplan script places everything relative to the
box and the inner corner, which is now at (90.72, 90.72).

.. list-table:: Regions
   :header-rows: 1
   :widths: 32 68

   * - region
     - contents
   * - around the inner corner
     - ingress FIFOs, decode, the line table and decision, credit returns
   * - north part of the west arm
     - line buffer, drain, AXI4 write pin registers
   * - south part of the west arm
     - tag table and command queue macros, AXI4 read channel, AXI4-Lite,
       register file
   * - south arm, under the notch
     - response buffer, response scheduler, TL egress registers
   * - along the south edge, west of the middle
     - AHB-Lite slave, crossings, reset synchronizers, clock entry

The merge cone wants to sit by the TL command pins, and so do the line-buffer
macros with their 256-bit write data. The command pins therefore take the south
end of the notch's west edge, next to the inner corner, and the line table
fills the standard-cell area around the corner. The data pins take the north
end of that edge, and the line-buffer stacks stand west and north of the line
table, so that their write data does not cross it. A line's data then flows
from east to west, in at the TL data pins and out at the AXI4 W pins.

Global placement alone did not keep the command FIFO and the line table
together at the corner (run ``route-17``). The flow therefore seeds it: a
first global placement holds the decision's registers (command FIFO and
control, input register, line table, decision, tag free list and command
credit) in an exclusive box under the inner corner, from the tag table and
command queue macros to the response buffer's, with its top on the notch's
south edge and its rows sized for the registers at 70%. The box is then
released, and a
second global placement continues from those positions, so that the
decision's logic may join its registers (``flow/regions.tcl``; runs
``seed-1``). During both, the flow holds ``scan_en`` and ``test_mode`` low, as
the functional mode does.

Macros
~~~~~~

Every macro has its signal pins on one long edge, so it stands upright in R0,
pins facing west, or MY, pins facing east, and is not turned by 90 degrees.
Its pin edge faces the logic it serves. A macro is flush with a core edge,
abuts another macro along edges without pins, or keeps a channel of at least
12.96 um (48 rows) for pin access and hold buffers. Soft blockages keep the
placer from packing the channels.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - group
     - arrangement
     - placement
   * - line buffer
     - three stacks of three 64x64 macros, 84 um tall. West stack MY, middle
       stack R0, facing each other across one channel. East stack MY, back to
       back with the middle stack, facing a channel on its east side. The
       byte-valid macro is at the foot of the east stack.
     - flush with the north core edge, the east channel ending at the notch's
       west edge. The block is about 51 um wide with its channels.
   * - tag table and command queue
     - two columns of two 64x64 macros, west column MY and east column R0,
       facing one channel, tag table in one column and queue in the other
     - south part of the west arm, clear of the AHB strip
   * - response buffer
     - two columns of two 128x64 macros, west column MY and east column R0,
       facing one channel that opens north. The block is 29.7 um wide and
       67.2 um tall.
     - flush with the south core edge in the west half of the south arm,
       leaving 24.8 um under the notch's south edge for the scheduler and the
       TL egress registers

The macros' clock pins are joined to the register clock tree after the tree is
built, so that the macros are not clocked early and their inputs need less
hold repair.

Pins
~~~~

Pins on the west edge and the notch's west edge are on M4, and pins on the
south edge and the notch's south edge on M5. Buses run in ascending bit order
in the direction given.

.. list-table::
   :header-rows: 1
   :widths: 20 18 50 12

   * - edge
     - direction of order
     - pins in order
     - count
   * - notch west edge
     - from the inner corner north
     - ``tl_cmd_valid``, ``tl_cmd_flit`` bits 94 to 157 (the address), bits 0
       to 93, bits 158 to 167, ``tl_cmd_credit``, then ``tl_dat_valid``,
       ``tl_dat_flit``, ``tl_dat_credit``
     - 428
   * - notch south edge
     - from the inner corner east
     - ``tl_rsp_valid``, ``tl_rsp_flit``, ``tl_rsp_credit``, then
       ``tl_rdat_valid``, ``tl_rdat_flit``, ``tl_rdat_credit``
     - 324
   * - west edge
     - from north to south
     - AXI4 AW, W, B, then AXI4-Lite AW, W, B, AR, R, then AXI4 AR, R. Within a
       channel the valid and ready come first, then ID, control and data.
     - 910
   * - south edge
     - from west to east, ending at the middle
     - ``ahb_*``, then ``scan_en``, ``test_mode``, ``scan_in`` and
       ``scan_out`` of chain 15, then chains 0 to 14, then ``hclk``,
       ``hrst_n``, ``rst_n``, ``clk``
     - 125

The 910 west-edge pins average 0.20 um apart, about four M4 tracks. No pin is
placed on the north edge, the east edge, or the south edge under the response
buffer.

Spare cells
~~~~~~~~~~~

The placed design carries spare cells for one expected late change, in which
a partial write returns its command credit once its bytes are written into the
line buffer instead of when it is accepted. The change is made as a
metal-and-placement ECO on the routed database, which reconnects these cells.
The flow creates them right after global placement (``flow/spares.tcl``), and
they are legalized, clocked and routed with the rest of the design.

The set was sized from a gate-level sketch of the change. The merge unit's
write descriptors already mark a write of one beat and a dropped command, so
the landing of a partial write needs no new storage. The larger form of the
sketch also counts the partial writes that have not landed yet.

.. list-table:: Logic of the change
   :header-rows: 1
   :widths: 70 15 15

   * - part
     - flops
     - gates
   * - partial write at the command FIFO head, qualified by the accept
     - 0
     - 4
   * - landing of its beat, staged to the line-buffer macro write
     - 2
     - 3
   * - partial writes accepted and not yet landed (0 to 9)
     - 4
     - 18
   * - credits owed and not yet sent (0 to 8)
     - 4
     - 18
   * - zero compares of both counts
     - 0
     - 4
   * - credit select, with the initial credits postponed behind an owed one
     - 0
     - 4
   * - total
     - 10
     - 51

A credit is owed when a partial write lands in a cycle whose credit pulse
already returns a command popped in that cycle. Each up/down count takes about
18 gates: four XOR or XNOR gates, three AO22 for the toggles, four gates in the
carry and borrow chains, three for the enables and four for the synchronous
reset. The smaller form, without the first count, needs 6 flops and 31 gates.
Each of the two groups holds one copy of the larger form, so together they
hold twice the logic that the change needs.

.. list-table:: Contents of each group
   :header-rows: 1
   :widths: 70 30

   * - cell
     - count
   * - SDFHx1
     - 10
   * - AND2x2
     - 10
   * - NAND2x1, NOR2x1
     - 6 each
   * - INVx2, XOR2x1, XNOR2x1
     - 4 each
   * - AO22x1, AOI22x1
     - 3 each
   * - AND3x1, OR3x1, AO21x1, OA21x2
     - 2 each
   * - OR4x1, BUFx4
     - 1 each
   * - TIELOx1
     - 15

Every spare is an LVT cell that the flow's dont-use list allows. Each group is
placed at the median position of the registers that the change joins, taken
from the global placement, so a register placed apart from the rest does not
pull it away.

.. list-table:: Groups
   :header-rows: 1
   :widths: 16 34 50

   * - group
     - placed at the median of
     - area covered after detailed placement
   * - ``credit``
     - the registers of ``lpcb_credit``
     - x 60.8 to 64.6 um, y 53.5 to 65.6 um, among the ingress credit counters
   * - ``line_buffer``
     - the line buffer's write staging registers
     - x 66.3 to 70.0 um, y 128.5 to 140.4 um, east of the east stack and
       level with the byte-valid macro

Within a group the cells stand in rows three placement rows apart, and a row
that would overlap a macro or its halo is moved clear of it. A TIELOx1 heads
each row, and every input of the four cells that follow it is tied low to its
output, so a tie net has at most 15 loads within about 4 um. Cells are named
``spare_GROUP_KIND_N`` (``spare_credit_nand2x1_3``), tie cells
``spare_GROUP_tielo_N`` and tie nets ``spare_GROUP_tie_N``.

The gates, the tie cells and the tie nets are marked dont_touch, so that
repair and the flow's tie repair leave them as built. The flops are not
marked, because the clock tree builder cannot connect the clock pin of a
dont_touch instance (ODB-0370). The ECO must clear the mark on a cell and on
its tie net before it reconnects a pin.

Each spare flop has D tied low and its clock pin on the ungated ``clk`` net,
so the tree builder gives it a leaf like any other register. An unclocked
flop would be a register without a clock for the flow's timing checks and for
sign-off's constraint checks, and the ECO can use a clocked spare without
changing the clock tree. The spare flops are in the scan chains (section Test
and clock gating). The 150 cells add 19 um2 of cell area and are included in
the placed cell count.

Power grid and IR drop
----------------------

The grid ties into the chip's M8 and M9 power, and the block's supply pins
(VDD, VSS) are on M9. Signals and clocks route on M2 to M7.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - use
   * - M1, M2
     - along rows
     - kit's
     - every row
     - cell rails
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um, denser over macros
     - straps, and over each macro the link to its M4 supply pins
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - straps
   * - M7
     - vertical
     - 0.544 um
     - 2.7 um
     - straps
   * - M8
     - horizontal
     - two 1.5 um straps per rail, 1 um apart
     - 10 um for each rail, VDD pairs from 3.97 um and VSS pairs from 8.97 um
     - straps on the rows of the bump sites
   * - M9
     - vertical
     - two 1.5 um straps per rail, 1 um apart
     - 10 um for each rail, VDD pairs from 3.97 um and VSS pairs from 8.97 um
     - straps on the columns of the bump sites, supply pins

The M8 and M9 straps follow the chip's bump lattice. Each rail's bumps lie
50 um apart and the two rails' lattices are 25 um apart, so a 10 um pitch
with the rails 5 um apart puts every bump site on a crossing of its own
rail's M8 and M9 straps. The sites are listed in the Integration
notes, section Power.

The drop is made in carrying the line-buffer current north and south to the
bump rows on M7 and M9, not in the via stacks or the macros' pin connections
(run ``grid-1``). M7 therefore stands at a quarter of the kit-style 10.8 um
pitch, and M8 and M9 carry two straps per rail, because a single strap is held
to 2 um by the layers' maximum width. Signals lose about a third of their M7
capacity, and global routing stays free of overflow.

Static IR drop is judged at most 3% per rail, fed from the bump sites only,
not from whole straps. The requirements take the register files at 1.5 mW for
each 64x64 and 2.5 mW for each 128x64, 29.5 mW in all. The line-buffer stacks
then carry 13.5 mW in 2,107 um\ :sup:`2` (6.4 W/mm\ :sup:`2`) and the
response buffer 10 mW in 1,124 um\ :sup:`2` (8.9 W/mm\ :sup:`2`), so the M5
and M7 straps are denser over them. The logic's power comes from sign-off's
power analysis of the workload run, 24.3 mW on ``route-18``.

The register files' typical Liberty views draw more on the same workload,
4.70 to 4.76 mW each and 80.5 mW in all. Sign-off takes each register file at
that Liberty power, and ``make check-ir`` reads the drop at both powers from
the same bump sites. The grid was not changed for the higher power, because
every reading passes:

.. list-table:: Static drop of ``route-18`` (``signoff-15`` and ``make check-ir`` on its final database)
   :header-rows: 1

   * - register-file power
     - reading
     - VDD
     - VSS
   * - Liberty on the workload, 80.5 mW
     - sign-off
     - 1.72%
     - 2.88%
   * - Liberty on the workload, 80.5 mW
     - ``make check-ir``
     - 1.79%
     - 3.00%
   * - required, 29.5 mW
     - ``make check-ir``
     - 1.27%
     - 1.53%

The worst VSS point is the pin-end tap buffer of the north-west line-buffer
register file (``clkbuf_macro_5_1``, ``u_line_buffer.g_data[0]``) at (9.07,
178.2) um, in the top row, about 48 um north of the nearest VSS site at (30,
130). No VSS site lies north of y = 130 um, because the row at 180 um falls
within the 4 um edge clearance, so sign-off leaves 0.12 points of margin
there. A pair of such taps on a rail end at a channel's edge read 3.39% on
``route-10``, and the tree stage therefore sets the last buffer 5.4 um into
the channel (section Clock tree, run ``taps-ir-1``). The own check reads a
little above sign-off, as its calibration in run ``grid-1`` showed, and the
figure that is signed off is sign-off's.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - budget
     - value
     - basis
   * - ``clk`` period
     - 1,176 ps
     - 850 MHz, setup uncertainty 35 ps, hold uncertainty 8 ps
   * - ``hclk`` period
     - 2,500 ps
     - 400 MHz, setup uncertainty 75 ps, hold uncertainty 8 ps
   * - TL input and output delay
     - 470 ps
     - the link controller abuts the notch, 671 ps remain inside
   * - AXI4 and AXI4-Lite input and output delay
     - 645 ps
     - the fabric is across the die, about 470 ps remain inside after OCV
   * - AHB-Lite input and output delay
     - 1,100 ps
     - 1,325 ps remain inside
   * - shift-mode port delay
     - 30% of 10 ns
     - tester interface, 6.9 ns remain inside
   * - merge decision cone
     - about 720 ps at SS with 5% OCV (estimate)
     - about 420 ps of the 1,141 ps remain for wire and skew
   * - crossings and held words
     - 1,176 ps
     - sampled no earlier than 3.5 ns after launch
   * - macro input hold
     - about 50 ps at FF on 2,422 inputs
     - two to five delay cells an input, 4,800 to 12,100 cells
   * - Vt
     - SLVT at most 25% of cells
     - LVT for flops and clock buffers, SLVT on critical paths only
   * - clock spread
     - 120 ps per clock at either corner
     - arrivals at every register and macro clock pin, each macro write clock
       counted with its planned lead (section Clock tree), a part of the 420 ps
       that the merge cone leaves for wires and skew
   * - clock insertion delay
     - 500 ps per clock at either corner
     - the latest register or macro clock pin, which the chip's clock
       distribution balances against the other bridge
   * - placed standard cells
     - about 48,000 (estimate)
     - derived below
   * - outline
     - 181.44 um box (32,920.5 um\ :sup:`2`), 90.72 um notch, frozen with the RTL
     - 52% utilization of the L
   * - static IR drop
     - 3% per rail
     - fed from the bump sites

Ports
~~~~~

Every port meets one register next to its pin, so the time left inside is
the period less the outside delay and the setup uncertainty. On the TL ports
that is 1,176 - 470 - 35 = 671 ps, and on AHB-Lite 2,500 - 1,100 - 75 = 1,325
ps. On AXI4 and AXI4-Lite it is 1,176 - 645 - 35 = 496 ps, about 470 ps after
the 5% derate.

The AXI ready inputs are the tightest ports. A ready is used in the cycle it
arrives, because a registered ready would take each beat twice or halve the
rate, and it drives only the hold-or-advance select of its channel's pin and
skid registers. On W those are 289 bits each (data, strobes, last), so
``axi_wready`` reaches 578 selects. Five buffer levels with a fan-out of four
reach 1,024 loads, which fits in the 470 ps with the registers placed along
the W pins.

Each budget counts from the clock arrival of one register, the one nearest the
mean arrival of its clock's registers, which is picked when the constraints are
read. Sign-off picks it on the extracted layout, so every routed stage of the
flow reads the extracted parasitics before the constraints. Picked on the
unannotated tree, the register of ``route-9``'s final database arrived 9.06 ps
earlier at SS than sign-off's pick, and input paths read that much better in
the flow than in sign-off (run ``correlation-1``).

Sign-off times one corner a session and picks the register at that corner.
The flow loads both corners in one session, where the register nearest the
mean over both can be another: on ``route-10`` it was 3.74 ps later than
sign-off's SS pick on the late path, and input setup read that much worse.
The flow's constraints therefore count every budget from the register nearest
the mean at the slow corner, which sets setup at SS as sign-off does. Each
early budget, which the functional constraints give as 0, is then set to the
arrival of the fast corner's pick against that register at the fast corner:
the early arrival for an input, whose hold launch takes it, and the late
arrival, negated, for an output, whose hold capture takes it. The timer keeps
one reference pin per port, so the fast pick can't be named directly (run
``correlation-2``). The tree stage still picks on placement estimates.

``make correlate`` compares the worst slack of every path group in the flow's
final reading, setup at SS and hold at FF, with sign-off's on the same database
and fails at a difference over 2 ps. On ``route-10`` against ``signoff-8``,
with the budgets counted this way, every group agrees to 0.00 ps.

Merge cone
~~~~~~~~~~

The cone runs from the FIFO head register to the credit register and to the
load enables and clock gates of the 64 lines. Decode and the window check stand
ahead of the input register, in the 671 ps that the TL input budget leaves,
so the cone starts from decoded flags. Each of the 42 line address bits
fans out to 64 comparators, 2,688 loads in all. The 64 equality results and the
64 free flags each reduce to one signal in three levels of four-input gates.
The decision combines these with the tag, port and queue conditions and fans
back out to 64 line enables. The cone is estimated at about 720 ps at SS with
5% OCV. Of the 1,141 ps left after uncertainty, that leaves about 420 ps for
the wires of a cone spread around the inner corner and for clock skew. The
first placement replaces this estimate.

Macro hold
~~~~~~~~~~

A 64x64 macro has 142 signal inputs (6 + 6 address, 2 enables, 64 data, 64
mask) and a 128x64 macro 144, so the 17 macros have 13 x 142 + 4 x 144 =
2,422. Each needs about 50 ps of hold at FF, which can take two to five delay
cells an input, 4,800 to 12,100 cells. The estimate below allows about 6,000 of
them, the rest of its 7,000 being the clock tree. A macro clocked ahead of its
source registers would need more, so the macro clock pins join the register
tree. The repair uses the kit's delay cells.

Cells
~~~~~

The count compared with 48,000 is the placed standard cells of the final
layout, without fill, tap and decap cells. It includes clock tree and hold
cells.

.. list-table:: Cell estimate
   :header-rows: 1

   * - group
     - cells
     - basis
   * - scan flops
     - 11,000
     - line table 3,200 (64 x 50), ingress FIFOs 3,520 (8 x 184 decoded +
       8 x 256), outstanding-write FIFO 1,664 (128 x 13), about 2,900 in pin
       and skid registers, drain FIFO, queues and registers
   * - other logic
     - 30,000
     - compare, decision, muxes and control
   * - clock tree and hold
     - 7,000
     - hold mostly on the macro inputs
   * - total
     - 48,000
     -

The first synthesis and placement replaced these figures. At 48 lines the
design synthesizes to 51,082 cells with 13,302 scan flops and 300 clock gates,
and places as 54,794 cells before the clock tree (run ``placement-4``), so the
plan's 48,000 is corrected to about 55,000 before the clock tree and hold
cells, which are still to be counted.

Outline
~~~~~~~

The 17 macros cover 13 x 234.1 + 4 x 280.9 = 4,167 um\ :sup:`2`. At an
average of 0.18 um\ :sup:`2` a cell (a scan flop is 0.36 um\ :sup:`2`), the
48,000 cells cover about 8,800 um\ :sup:`2`, so cells and macros come to about
13,000 um\ :sup:`2` (estimate). At 52% utilization the L must cover about
25,000 um\ :sup:`2`. An L with a notch of half the side covers three quarters
of its box, so the box side is 182.6 um, rounded up to 184 um with a 92 um
notch. That L covers 25,392 um\ :sup:`2`, of which 52% is 13,204
um\ :sup:`2`.

The outline was frozen with the RTL (commit 1cec849) from the scan-inserted
netlist at the floorplan: 8,573 um\ :sup:`2` of cells and 4,167
um\ :sup:`2` of macros, 12,740 um\ :sup:`2` in all, need an L of 24,499
um\ :sup:`2` at 52%. That gives a box side of 180.7 um, rounded up to a
multiple of 2.16 um (eight placement rows).

.. list-table:: Frozen outline
   :header-rows: 1

   * - figure
     - value
   * - bounding box
     - 181.44 um x 181.44 um, 32,920.5 um\ :sup:`2`
   * - notch at the northeast corner
     - 90.72 um x 90.72 um, 8,230.1 um\ :sup:`2`
   * - L
     - 24,690.3 um\ :sup:`2`
   * - starting utilization of the L
     - 51.6%
