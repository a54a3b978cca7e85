Model check of the merge protocol
=================================

The merge protocol is checked with two Murphi models in ``model/``, run by the
explicit-state checker Rumur. ``model/messages.m`` describes the messages
between the transaction layer, the merge lines, the drain FIFO, AXI4 and
AXI4-Lite, one atomic step per message. ``model/pipeline.m`` describes the
merge pipeline cycle by cycle, one rule firing per ``clk`` cycle, with every
table that the pipeline reads and writes. Both run at the smallest size at
which requests collide: two line addresses and two lines, with two tags in
the message model. A line holds two bytes, one in each 32-byte half, so the
half-used flags and single-beat drains are represented.

``make model`` generates each verifier with ``rumur --threads 4``, compiles it
with ``-O2 -mcx16`` and runs it. ``make model-faults`` runs every variant
listed below and fails unless each one stops with an error trace. Neither
target runs in CI. The build files and logs are in ``build/model/``.

Message model
-------------

The host issues four commands in any mix of partial writes (either byte,
both bytes or none, the last standing for ``write_mem.be`` with zero
enables), reads and MMIO writes. Data beats travel on their own channel in
command order and may reach the data FIFO before or after the command is
decided. A write merges into the open line on its address or takes a free
line, and every accepted command takes a tag. The merge unit answers a write
once its data is in the line, closes lines for any reason at any time (window,
idle close, flush and full are not told apart), forces the oldest open line
to close when a write misses with no free line, and pushes each closed line
into the drain FIFO with the next sequence number. The drain sends AW and W in
FIFO order. The AW register stalls until the fabric takes it, and the fabric
writes memory in AW order and returns B in order. A read takes its sequence
number at acceptance and waits in the command queue for it, as does an MMIO
write, which is a fence. A line freed after its W beats counts in the address
hash counter until its B. Both addresses share one hash counter, which is the
worst case of aliasing.

A message that arrives where the receiving state does not expect it stops the
check: a response for a tag that is not outstanding or of the wrong kind, a
data beat of another write or for a freed line, an MMIO beat ahead of a
memory beat, a B response with no line drained, and read data for a tag
without a read.

Pipeline model
--------------

A write is decided in cycle 0 and passes through four stages.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - decision
     - 0
     - compare with the open lines, merge or allocate from the free-line
       register, set the half-used flags, count the write as pending
   * - 1
     - 1
     - read the byte-valid row (the macro returns unknown data if stage 3
       writes the same row in this cycle)
   * - 2
     - 2
     - byte-enable check, with the bypass from stages 3 and 4 over the
       macro data, and the full flag
   * - 3
     - 3
     - write the byte-valid row, the whole row for an allocation and ones
       under the enables for a merge
   * - 4
     - 4
     - holds the row written in the previous cycle for the bypass

The data beat is written into the line buffer in any cycle from stage 1 on,
once it is at the data FIFO head, and the write is answered in that cycle.
The drain loads AW from the half-used flags, claims the byte-valid port for
the next cycle (which stalls a write in the decision cycle), reads the row
and the data, sends the beats that AWLEN covers with WSTRB from the row (all
ones for a full line) and frees the line. Closes are served one per cycle. The
command's own close (read hit, fence, forced close) goes first, and otherwise
the lowest line whose window has expired or that is full. The inputs of each
cycle are chosen freely: a new command at the FIFO head, a data beat, one
window expiry and ``awready``. The host issues three commands.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - message model
     - pipeline model
   * - ownership
     - one open line per address, each drain FIFO entry is a closed line and
       appears once, a free line has no pending write, no tag is answered
       twice
     - one open line per address, an allocation takes a free line, no
       byte-valid or data write to a free line, one user of the byte-valid
       read port per cycle, no use of unknown macro data
   * - data
     - a read returns, for every byte, the last write accepted before it or a
       later one, and memory holds the last accepted write to each byte once
       the bridge is idle
     - WSTRB and W data of every drain equal exactly the bytes answered to the
       host, and memory holds the last accepted write once idle
   * - order
     - lines on one address reach memory in the order they opened, and the
       AXI4-Lite request follows the B of every write accepted before the
       MMIO command
     - lines on one address reach memory in the order they opened
   * - deadlock
     - no state without an enabled rule except the idle end state, every
       state can reach a state with no tag outstanding, and a waiting read is
       satisfied once every write accepted before it has its B
     - every state can reach the idle state

The last message-model check is the liveness of a read behind a stream of
writes. Rumur's liveness is "a good state is reachable", which cannot show
starvation, so the check is written as an invariant instead: the wait of a
read must depend only on writes accepted before it. Together with in-order B
responses this bounds the wait however long the stream behind it runs.

Cover properties confirm that the checks are reached. In the message model
these are two closed lines on one address, the AW register stalled with a
second line closed behind it, a read waiting while the hash counter holds more
than one line, and an MMIO command waiting for B. In the pipeline model they
are a read hit, a window expiry and a forced close in each of the three
cycles after a write to the line, a drain while a write waits for its data,
and two lines on one address.

Variants
--------

The constant ``VARIANT`` selects one broken or earlier rule. Each variant was
run and stops with the error shown.

.. list-table::
   :header-rows: 1

   * - model, variant
     - rule changed
     - first error
   * - messages 1
     - a line that has not started may drain ahead of older closed lines
       (design review R2)
     - read misses a byte of an earlier write
   * - messages 2
     - MMIO is not a fence (R3)
     - AXI4-Lite write ahead of the B response of an earlier write
   * - messages 3
     - a line asked to close leaves the compare before it has a drain FIFO
       place, so a newer line on its address can open and close first
     - two lines on one address reach memory out of order
   * - messages 4
     - a read also waits for the hash counter of its address to reach zero
     - read waits only for earlier writes
   * - messages 5
     - W beats are read without waiting for pending writes (R13)
     - data for a freed line
   * - messages 6
     - a write's tag is released at acceptance
     - response for a tag that is not outstanding
   * - messages 7
     - a line is freed when its AW leaves
     - drain FIFO holds closed lines once each
   * - messages 8
     - the hash counter counts a line from its AW handshake
     - read misses a byte of an earlier write
   * - messages 9
     - a line with no valid byte is dropped without a burst
     - read waits only for earlier writes
   * - pipeline 1
     - W beats wait only for the pending count of data not yet written
     - byte-valid row of a draining line written in the cycle it is read
   * - pipeline 2
     - the free-line register is loaded from the line states of the current
       cycle
     - allocation of a line in use
   * - pipeline 3
     - W beats are read without any wait (R13)
     - byte-valid row of a draining line written in the cycle it is read
   * - pipeline 4
     - allocation writes ones under its enables only (R7)
     - read of undefined value in ``byte_valid`` (stale or power-up row used
       as WSTRB)
   * - pipeline 5
     - AWLEN and AWADDR from the byte-valid row when AW leaves
     - drain strobes differ from the answered bytes
   * - pipeline 6
     - no bypass in stage 2
     - read of undefined value in the stage 2 row
   * - pipeline 7
     - a closing line enters the head of the drain FIFO
     - two lines on one address reach memory out of order
   * - pipeline 8
     - a write is decided while the drain claims the byte-valid port
     - byte-valid read port used twice

Variants pipeline 1 and 2 are the rules as first written, and their traces are
the findings below. Pipeline 7 is needed because, at two lines and one AW
register, no fault in the close arbiter alone can reorder two lines on one
address in the pipeline model. The close-order fault of the arbiter is shown
by messages 3.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
     - result
   * - messages
     - 4,981,582
     - 17,346,796
     - 70 s
     - no error, all covers hit
   * - pipeline
     - 1,856,879
     - 13,545,004
     - 166 s
     - no error, all covers hit

The search takes about 28 s in each model. The rest of each run is Rumur's
liveness pass over the stored states. These runs, and the variant runs above,
were made on the models as they stand here, before the RTL was written. They
were not repeated after the RTL changed the rules listed under Where the RTL
differs.

Findings
--------

W beats must wait for the byte-valid write
   With the drain waiting only for the count of writes whose data has not
   reached the line buffer, the following trace fails. Cycle 1, a partial
   write to X reaches the FIFO head. Cycle 2, it allocates line 0. Cycle 3, a
   read of X closes line 0 and the data beat arrives. Cycle 4, the data is
   written and the pending count falls to zero, AW is loaded and the drain
   claims the byte-valid port. Cycle 5, stage 3 writes the byte-valid row of
   line 0 in the cycle the drain reads it, so WSTRB is unknown although the
   host has its response. The W beats of a closed line are therefore read
   only when its pending count is zero and no stage from 1 to 3 holds a write
   to it. The bench case is a partial write followed in the next cycle by a
   read of the same line, with the data beat on the TL pins together with the
   command and AW ready, checking that the line reaches memory with the
   write's bytes. It is repeated with the window expiry and the forced close
   in place of the read, and with the read one and two cycles later.

The free-line register must skip the line it hands out
   A register loaded each cycle with the lowest free line offers the same
   line in two cycles in a row. Cycle 1, a write to Y with zero enables
   reaches the head. Cycle 2, it allocates line 0 while the register is
   reloaded with line 0, still free at the start of that cycle. Cycle 3, a
   write to X misses and allocates line 0 again. The register must be loaded
   with the lowest free line other than the one allocated in that cycle. A
   line freed in a cycle is offered two cycles later. The bench case is two
   back-to-back partial writes to two different lines after reset, checking
   that memory holds both.

The hash counter counts a line from its last W beat
   W beats may leave the line buffer while AW still waits for ``awready``. A
   counter incremented at the AW handshake misses that interval, and a read
   of the address sees no line and a zero counter and reads stale memory
   (messages 8). The counter is incremented in the cycle the line is freed.
   The bench case holds ``awready`` low while a line drains, then reads its
   address. The RTL keeps the outstanding writes in a different form, which
   starts earlier still (see Where the RTL differs).

A line without valid bytes still drains
   ``write_mem.be`` with zero enables takes a line like any write, so the
   line can close with neither half-used flag set. It drains as one beat at
   the lower half with WSTRB zero and keeps its sequence number. Dropping it
   leaves its number without a B, and a read or MMIO command that waits for
   that number never issues (messages 9). The bench case is a zero-enable
   ``write_mem.be`` followed by a read of the same line. The RTL gives such a
   write no line at all (see Where the RTL differs).

Other rules the models fix
   A read waits for the open line on its address if there is one, which it
   closes first, and otherwise for the closed line on the address with the
   highest sequence number. The close that is not the command's own is picked
   from the window and full flags of the previous cycle, and the compare of
   that cycle does not see the line it closes. A forced close is made only in
   a cycle without another close, and the write stalls either way. The drain
   may read W beats in the cycle after the one in which AW is loaded into its
   register, before ``awready``.

Where the RTL differs
---------------------

The RTL keeps the rules above except for the following. The models check the
rules as modelled, not these, and no model run was made with them. The reason
each keeps the checked properties is given here, and the bench runs named
cover them.

Writes awaiting their B response
   The message model counts freed lines in one hash counter shared by both
   addresses, and a read that finds no line waits for the last drain number
   while the counter is not zero. The RTL holds a 128-entry outstanding-write
   FIFO of 12-bit address hashes instead. An entry is filled in the cycle
   after the line's AW is loaded and cleared by its B response, and a read
   that finds no line waits for the drain number of the youngest entry with
   its hash. A line's W beats are read only after its AW is loaded, so the
   entry is valid at least two cycles before the line leaves the table. Every
   earlier write without its B response is therefore still found, in the
   table or in the FIFO, which is what the counter guaranteed, and the entry
   starts before the point at which messages 8 fails. The number waited for
   belongs to a line closed before the read was accepted, so the wait still
   depends only on earlier writes (design review S3). The hazards run covers
   it with ``awready`` held low while a line drains, and with reads of lines
   that have left the table while their B is outstanding, across the wrap of
   the 128 entries. The RTL also stalls AW while 128 writes are outstanding,
   which the models, with two lines, cannot reach.

``write_mem.be`` with no enables
   The models give such a write a line. The RTL gives it a tag but no line,
   takes its beats from the data FIFO in turn and drops them, and answers it
   once they are taken. It writes no byte and takes no drain number, so the
   data and order properties do not involve it. Every line is opened by a
   write with at least one enable, so no line drains without a half-used flag,
   and the case of messages 9 cannot arise. An MMIO command is accepted only
   when no earlier command still owes data beats, so the fence is not
   affected. The hazards run sends such a write and then reads its line.

Byte-valid pipeline
   The pipeline model reads the row in stage 1, checks it in stage 2 with
   forwarding from stages 3 and 4, and writes it in stage 3. The RTL reads the
   row in the cycle after the decision and checks and writes it in the next,
   so only the previous write can be writing the same row and one forwarding
   path covers it. A write that allocates its line reads nothing. The drain
   waits while a write is in the decision register, waits for its data or is
   landing, and reads the row one cycle after that test, by which time a write
   in the check stage has written it. This is the rule of the first finding,
   moved one stage earlier with the pipeline. The merge and hazards runs cover
   it.

Forced close and read waits
   The models close the open line with the oldest first write when a write
   finds no free line. The RTL forces a close only while every line is open
   and no other close is pending, and picks the first line with the greatest
   2-bit age. This only removes closes, and a closed line is freed by the
   drain without help, so no deadlock follows. A read that finds a line on its
   address waits for the last drain number issued after its decision cycle,
   not for that line's own number. The number is never smaller and belongs to
   a line closed no later than the read's decision, so the read still waits
   only for earlier writes. The per-line pending count of the models is
   derived in the RTL from the decision register, the writes waiting for
   data and the landing beat, which is the same quantity.

Partial-write credits (ECO version)
-----------------------------------

The ECO version returns the command credit of a partial write only once its
bytes are in the line buffer. The message model of the ECO copy, made by the
model patch in ``eco/``, adds command credits to the message model. The link
starts with none and the bridge owes it 2, one for each command FIFO entry.
The link issues a command only while it holds a credit, and a command that
finds no room in the FIFO stops the check. An accepted command adds its credit
to the owed count, unless it is a partial write (one of the two bytes
enabled), which adds its credit when its data beat lands. A write with no
enables is not partial, as in the RTL. A separate rule moves one owed credit to
the link, so a credit may wait in the count while other messages pass. Data
credits are still represented by the room in the data FIFO.

One invariant states that the credits held by the link, the commands in the
FIFO, the accepted partial writes still waiting for data and the owed count
add up to 2, so no credit is lost or returned twice. Deadlock detection and
the liveness property are those of the frozen model. Two covers confirm the
cases that matter: every credit held by a partial write waiting for its data
with the data FIFO empty, and a partial write landing while another credit is
owed.

``make model`` runs this model after the two frozen ones (target
``model-eco``), from the patched copy in ``build/eco/src``, and ``make
model-faults`` also runs its variants (target ``model-eco-faults``). The files
are in ``build/eco/model/``.

.. list-table::
   :header-rows: 1

   * - model, variant
     - rule changed
     - first error
   * - messages (ECO) 10
     - a partial write also returns its credit at acceptance
     - command credits are neither lost nor returned twice
   * - messages (ECO) 11
     - one credit register and no owed count, so a landing credit that finds a
       credit still owed is dropped
     - command credits are neither lost nor returned twice
   * - messages (ECO) 12
     - the link sends a data beat only while it holds a command credit
     - deadlock

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
     - result
   * - messages (ECO)
     - 9,856,520
     - 36,952,949
     - 147 s
     - no error, all covers hit

The trace of variant 11 is short. The link receives its first credit and
issues a partial write with its beat, and the beat lands while the second
credit after reset is still owed. With a single credit register that credit
is lost. The RTL therefore adds a landing credit to ``cmd_initial``, the count
that already holds the credits after reset, and returns it in a cycle in which
no accepted command returns one. The bench cases are in the merge run: partial
writes sent right after ``rst_n`` while the 8 credits are still being returned,
and a partial write whose held beat is released together with a read or a
full-line write sent 0 to 3 cycles later. A delay of 1 puts the other
command's acceptance in the landing cycle. Each case checks that the link
holds 8 command credits once the bridge is idle.

The trace of variant 12 needs only one partial write. It is accepted and waits
for its beat, which holds one credit, and the link spends the other on an MMIO
write. The MMIO write waits at the FIFO head while a write owes beats, and the
link, holding no credit, never sends the beat. A link must therefore send data
beats without waiting for command credits, which the Interface document
states. The bench case holds every data beat while 12 partial writes are
queued (``pr_wr_mem`` and ``write_mem.be`` with one full half), checks that
exactly 8 are sent and that the link holds no credit, then releases the beats
and checks that all 8 credits return. A second case with full-line writes
checks that more than 8 are sent, because their credits still return at
acceptance.

The model has no cycles, so the cycle in which the credit pulses is checked
by the bench, not here.

What the models leave out
-------------------------

Both models leave out sequence-number wrap, the address windows and decode
failures, egress credits, the response buffer and scheduler, MMIO reads, read
errors and bad B responses, resets and the AHB-Lite side. The message model
treats a line as one beat, and the tag stall, window timer and idle rule are
folded into free choice of when a line closes. The pipeline model leaves out
tags, the command queue, B responses and the hash counter (checked in the
message model), MMIO data beats, ``wready`` (always high) and the beat-by-beat
data write of a full line, which it writes in the cycle of the last beat. It
issues three commands, so a forced close after a merge, which needs four, is
covered only after an allocating write. More lines, more commands or more
addresses were not run, because four commands in the pipeline model did not
finish within ten minutes.
