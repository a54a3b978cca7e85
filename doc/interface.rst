Interface
=========

The bridge has one host side, the OpenCAPI 3.1 transaction layer (TL), and
three device side ports: an AXI4 master for memory, an AXI4-Lite master for
MMIO and an AHB-Lite slave for its own registers. Everything except the AHB-Lite
slave runs on ``clk``. All buses are little endian, and byte ``n`` of a 256-bit
beat is bits ``8n+7:8n``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - bridge clock, 850 MHz
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asynchronous assertion
   * - ``hrst_n``
     - in
     - 1
     - reset of the ``hclk`` domain, active low, asynchronous assertion
   * - ``tl_cmd_valid``
     - in
     - 1
     - a command flit is on ``tl_cmd_flit``
   * - ``tl_cmd_flit``
     - in
     - 168
     - command flit
   * - ``tl_cmd_credit``
     - out
     - 1
     - one-cycle pulse, returns one command credit
   * - ``tl_dat_valid``
     - in
     - 1
     - a write data beat is on ``tl_dat_flit``
   * - ``tl_dat_flit``
     - in
     - 256
     - write data beat
   * - ``tl_dat_credit``
     - out
     - 1
     - one-cycle pulse, returns one data credit
   * - ``tl_rsp_valid``
     - out
     - 1
     - a response flit is on ``tl_rsp_flit``
   * - ``tl_rsp_flit``
     - out
     - 64
     - response flit
   * - ``tl_rsp_credit``
     - in
     - 1
     - one-cycle pulse, grants one response credit
   * - ``tl_rdat_valid``
     - out
     - 1
     - a read data beat is on ``tl_rdat_flit``
   * - ``tl_rdat_flit``
     - out
     - 256
     - read data beat
   * - ``tl_rdat_credit``
     - in
     - 1
     - one-cycle pulse, grants one read data credit
   * - ``axi_aw*``
     - 
     - 
     - ``awvalid``, ``awready`` (in), ``awid`` (6), ``awaddr`` (48), ``awlen`` (8)
   * - ``axi_w*``
     - 
     - 
     - ``wvalid``, ``wready`` (in), ``wdata`` (256), ``wstrb`` (32), ``wlast``
   * - ``axi_b*``
     - 
     - 
     - ``bvalid`` (in), ``bready``, ``bid`` (6, in), ``bresp`` (2, in)
   * - ``axi_ar*``
     - 
     - 
     - ``arvalid``, ``arready`` (in), ``arid`` (6), ``araddr`` (48), ``arlen`` (8)
   * - ``axi_r*``
     - 
     - 
     - ``rvalid`` (in), ``rready``, ``rid`` (6, in), ``rdata`` (256, in), ``rresp`` (2, in), ``rlast`` (in)
   * - ``axil_aw*``, ``axil_w*``
     - 
     - 
     - ``awvalid``, ``awready`` (in), ``awaddr`` (32), ``wvalid``, ``wready`` (in), ``wdata`` (64), ``wstrb`` (8)
   * - ``axil_b*``
     - 
     - 
     - ``bvalid`` (in), ``bready``, ``bresp`` (2, in)
   * - ``axil_ar*``, ``axil_r*``
     - 
     - 
     - ``arvalid``, ``arready`` (in), ``araddr`` (32), ``rvalid`` (in), ``rready``, ``rdata`` (64, in), ``rresp`` (2, in)
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - previous transfer has ended on the bus
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - this slave's transfer has ended
   * - ``ahb_hresp``
     - out
     - 1
     - error response
   * - ``ahb_irq``
     - out
     - 1
     - error interrupt, level, on ``hclk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers from the reset pins
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Ports without a direction in the table are outputs unless marked. In
functional mode ``scan_en`` and ``test_mode`` are held at 0. Every output is
driven from a register, and every input except a ready is captured in a
register before it is used. The ready inputs ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axil_awready``, ``axil_wready``, ``axil_arready`` and
``ahb_hready`` are used in the cycle they arrive. No combinational path runs
from an input to an output.

The AXI4 master always uses 32-byte beats and incrementing bursts, so
``AxSIZE`` is 5 and ``AxBURST`` is INCR. These two fields are not ports, and the
integration ties them. ``AxLOCK``, ``AxCACHE``, ``AxPROT`` and ``AxQOS`` are
tied the same way (0, 0b0011, 0b000, 0). On AXI4-Lite ``AxPROT`` is tied to
0b001 (privileged data access).

Transaction layer
-----------------

Command flit
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - opcode
     - see the command set
   * - 23:8
     - capptag
     - host tag, returned in the response
   * - 25:24
     - dl
     - data length of a full-line command, 1 for 64 bytes
   * - 28:26
     - pl
     - partial length: 0 to 5 for 1, 2, 4, 8, 16 and 32 bytes
   * - 92:29
     - be
     - byte enables of ``write_mem.be``, bit n for byte n of the line
   * - 93
     - end
     - endianness, must be 0
   * - 157:94
     - pa
     - physical address
   * - 161:158
     - flag
     - not used
   * - 162
     - os
     - not used
   * - 167:163
     - reserved
     - 0

Command set
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - window
     - data beats in
     - AXI request
   * - 0x20
     - ``rd_mem``
     - memory
     - 0
     - AR, ARLEN 1, line address
   * - 0x28
     - ``pr_rd_mem``
     - memory
     - 0
     - AR, ARLEN 0, address of the aligned 32-byte half
   * - 0x81
     - ``write_mem``
     - memory
     - 2
     - merged, then AW and W
   * - 0x82
     - ``write_mem.be``
     - memory
     - 2
     - merged, then AW and W
   * - 0x86
     - ``pr_wr_mem``
     - memory
     - 1
     - merged, then AW and W
   * - 0x28
     - ``pr_rd_mem``
     - MMIO
     - 0
     - AXI4-Lite AR
   * - 0x86
     - ``pr_wr_mem``
     - MMIO
     - 1
     - AXI4-Lite AW and W

A full-line command needs ``dl`` = 1 and ``pa`` aligned to 64 bytes. A partial
command needs ``pl`` from 0 to 5 (0 to 3 in the MMIO window) and ``pa`` aligned
to its length. ``end`` must be 0. A command that breaks one of these rules, an
address outside both windows, a full-line command to the MMIO window or any
other opcode is answered with a fail response and reaches no AXI port. Data
beats that belong to a failed write are taken from the data channel and
dropped. A failed write carries the beats of its opcode's row, whatever ``dl``
and ``pl`` say. An unknown opcode is taken to carry no data.

Where a command breaks several rules, one code is given, in this order:
unsupported opcode (0xE), ``end`` set or no window hit (0xB), bad ``dl`` or
``pl`` for the window (0x9), and last a misaligned address (0xB).

Data beats
~~~~~~~~~~

Write data beats arrive on ``tl_dat`` in the order of their commands, and a
beat may arrive before, with or after its command. A full-line write has two
beats, bytes 0 to 31 of the line and then bytes 32 to 63. A partial write has
one beat, and its bytes sit in their own lanes of the 32-byte half, lane
``pa[4:0]`` onward. ``write_mem.be`` writes only the bytes whose ``be`` bit is
set. A ``be`` of all zeros is accepted, takes no line, drops its beats and is
answered with ``mem_wr_response``.

Read data beats leave on ``tl_rdat`` in the order of their response flits. The
beats of one response are sent in consecutive cycles, the first in the cycle of
the response flit. ``rd_mem`` returns two beats, bytes 0 to 31 and then 32 to
63. ``pr_rd_mem`` to memory returns one beat, the whole aligned 32-byte half as
read. An MMIO read returns one beat with the 8 bytes of ``axil_rdata`` in lanes
``8*pa[4:3]`` to ``8*pa[4:3]+7`` and zero in the other lanes.

Response flit
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - opcode
     - 0x01 ``mem_rd_response``, 0x02 ``mem_rd_fail``, 0x04 ``mem_wr_response``, 0x05 ``mem_wr_fail``
   * - 23:8
     - capptag
     - the command's capptag
   * - 25:24
     - dl
     - number of read data beats that follow (0, 1 or 2)
   * - 29:26
     - code
     - 0 on success, else the fail code
   * - 63:30
     - reserved
     - 0

.. list-table:: Fail codes
   :header-rows: 1

   * - code
     - cause
   * - 0x8
     - AXI4 read error (``rresp`` not OKAY on any beat), or AXI4-Lite error
   * - 0x9
     - bad ``dl`` or ``pl``, or a length that the window does not take
   * - 0xB
     - address outside both windows, misaligned, or ``end`` set
   * - 0xE
     - unsupported opcode

Read opcodes and unknown opcodes fail with ``mem_rd_fail``, write opcodes with
``mem_wr_fail``. A failed response carries no data beats.

Responses leave out of order, each once its command has finished: a read when
all its data is in the response buffer, an MMIO command when its AXI4-Lite
response has arrived, a memory write once all its bytes are in the line buffer,
and a failed command at once. A memory write is answered before it reaches
memory. A later AXI4 write error is recorded in ``STATUS`` and cannot reach the
host.

Credits
~~~~~~~

.. list-table::
   :header-rows: 1

   * - credit
     - count
     - returned when
   * - command (``tl_cmd_credit``)
     - 8
     - the command leaves the command FIFO
   * - data (``tl_dat_credit``)
     - 8
     - the beat leaves the data FIFO
   * - response (``tl_rsp_credit``)
     - granted by the link, at most 64 held
     - the bridge sends a response flit
   * - read data (``tl_rdat_credit``)
     - granted by the link, at most 128 held
     - the bridge sends a read data beat

The link sends a command or a data beat only when it holds a credit for it,
and it may spend a credit in the cycle in which the credit pulse is on the pin. A
flit that arrives without a credit is dropped and sets an overflow bit in
``STATUS``. The bridge sends a response only when it holds a response credit
and a read data credit for each of its beats.

Reset release follows one order, so that no credit pulse falls in a cycle in
which either side is still in reset:

1. Both sides come out of reset holding no credits.
2. The bridge waits 16 cycles after its synchronized reset is released, which
   is longer than the skew between its reset synchronizer and the link's.
3. The bridge returns its 8 command credits and 8 data credits, one of each per
   cycle.
4. The link grants egress credits only after it has seen the first ingress
   credit.

Partial-write credits (ECO version)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO version the command credit of a partial write is returned once the
write's bytes are in the line buffer instead of when the command is accepted. A
partial write is a command to the memory window that passes decode with 1 to 63
of its 64 byte enables set. That is every ``pr_wr_mem`` to memory, which carries
at most 32 bytes, and every ``write_mem.be`` with some but not all ``be`` bits
set. Every other command, ``pr_wr_mem`` to the MMIO window and failed commands
included, returns its credit as in the frozen version. The class is fixed when
the command is decoded, and data credits are unchanged.

Cycles are counted as in the Specification, section Pipeline. A command is on
the pins in cycle c and accepted in its decision cycle D, which is c + 1
without contention. Write beats are taken from the data FIFO one per cycle in
command order, those of failed writes and of ``write_mem.be`` without enables
included. A write's first beat is taken in cycle
T\ :sub:`1` = max(D + 2, b\ :sub:`1` + 1, T\ :sub:`0` + 1), where b\ :sub:`1`
is the cycle in which the beat was on the pins and T\ :sub:`0` the cycle in
which the previous beat was taken. A second beat is taken in T\ :sub:`2` =
max(T\ :sub:`1` + 1, b\ :sub:`2` + 1). A partial write lands in the cycle after
its last beat is taken, whatever the byte enables of that beat.

The command credits follow one rule. For cycle n, let A(n) be 1 when a command
other than a partial write is accepted, L(n) be 1 when a partial write lands,
and C(n) be the number of credits owed, which is 8 when the wait after reset
ends. From that cycle on:

* ``tl_cmd_credit`` is asserted in cycle n + 1 exactly when
  A(n) + L(n) + C(n) > 0.
* C(n + 1) = C(n) + A(n) + L(n) - 1 when that sum is positive, and C(n)
  otherwise.

A landing is therefore always followed by a pulse in the next cycle. Credit
pulses do not name a command, so the credit that a pulse returns cannot be
told apart on the pins. Without contention, which here also means that no
earlier write waits for its beats, that C is 0 and that no other command is
accepted in the landing cycle, the pulse comes in the cycle below.

.. list-table::
   :header-rows: 1

   * - command
     - beats on the pins
     - frozen version
     - ECO version
   * - ``pr_wr_mem`` to memory
     - b
     - c + 2
     - max(c + 5, b + 3)
   * - ``write_mem.be`` with some enables
     - b\ :sub:`1`, b\ :sub:`2`
     - c + 2
     - max(c + 6, b\ :sub:`1` + 4, b\ :sub:`2` + 3)
   * - every other command
     -
     - c + 2
     - c + 2

A partial write is answered after it lands, 5 cycles later without contention,
so a ``pr_wr_mem`` with its beat in cycle 0 has its credit in cycle 5 and its
response flit in cycle 9. The link must accept either order. A read accepted
after a partial write that has not landed waits for it and returns its bytes,
as under Ordering.

The link sends the beats of its writes in command order and needs only a data
credit for each. It never holds a beat back for a command credit, a response or
a later command, because when every command credit is held by partial writes
whose beats have not arrived, only those beats can free them.

A credit that pulses in cycle p can carry a command that is on the pins in
cycle p + d, where d is the link's own delay and is 0 when it spends the credit
in the cycle of the pulse. A partial write's credit comes back 5 + d cycles
after the link received it, so the 8 command credits carry 8 / (5 + d)
``pr_wr_mem`` per cycle, which is one per cycle up to d = 3, against d = 6 in
the frozen version. The x8 link delivers 30.1 bytes per ``clk`` cycle, so with
d = 3 or less no stream of partial writes is limited by the credits. With a
larger d, a stream of ``pr_wr_mem`` is limited only when each takes less than
30.1 (5 + d) / 8 bytes of the link, which is 41 bytes at d = 6. A partial
``write_mem.be`` needs one command every two cycles for its two beats. Its
credit comes back 6 + d cycles after the link received it, so the credits
carry 8 / (6 + d) of them per cycle, more than one every two cycles up to
d = 9 and exactly one every two cycles at d = 10. At d = 10 every decision
stall listed under Decision in the Specification (the byte-valid read port
reserved by the drain of a partly filled line) is lost to the stream. A stream
of two ``write_mem.be`` to each line, the low 32 enables and then the high 32,
runs at 0.500 commands per cycle at d = 9 and at 15 commands every 32 cycles
(0.469) at d = 10.

The link is reset by ``rst_n`` together with the bridge. While ``rst_n`` is
asserted it clears its command and data credits and discards every command and
every beat that it has not sent, beats of commands that the bridge has already
accepted included. The bridge drops the credits held in its FIFOs, by partial
writes and in the owed count, and returns 8 command and 8 data credits in the
release order above. A beat of a write sent before the reset is otherwise taken
as data of the first write after it. The reset reaches the credit registers at
a ``clk`` edge, so ``tl_cmd_credit`` and ``tl_dat_credit`` can stay high up to
the first ``clk`` edge after ``rst_n`` falls, or up to the second when it falls
within the setup time of the first. The link is then in reset and ignores them.
These two rules hold for the frozen version too. A reset of ``hrst_n`` alone
does not change any credit.

Address windows
---------------

A command's address is decoded against two windows, each set by a base and a
size of 2 to the power N bytes. The MMIO window is checked first, so it wins
where the two overlap. Base bits below N are ignored. Both the class of a
command and the address it is sent with are fixed when it is decoded, and a
later write to a window register changes neither.

.. list-table::
   :header-rows: 1

   * - window
     - hit when
     - address sent
     - reset value
   * - MMIO
     - ``MMIO_SIZE.enable`` and ``pa[63:N]`` equals the base
     - ``axil_awaddr`` or ``axil_araddr`` = ``pa[N-1:0]``, N from 12 to 32
     - base 0x0001_0000_0000_0000, N = 32, enabled
   * - memory
     - ``MEM_SIZE.enable`` and ``pa[63:N]`` equals the base
     - ``axi_awaddr`` or ``axi_araddr`` = ``pa[N-1:0]``, N from 12 to 48
     - base 0, N = 48, enabled

AXI4
----

Reads use the bridge tag (0 to 63) as ``arid``, and read data may return out
of order and interleaved between IDs. Each burst's beats must return in order.
Every write uses ``awid`` 0, so the fabric keeps the writes in order and their
B responses return in order. ``awlen`` is 1 for a line with valid bytes in both
halves and 0 for a line with valid bytes in one half only, whose ``awaddr`` is
then that half's. ``wstrb`` gives the valid bytes of each beat. A B response
with ``bresp`` other than OKAY or ``bid`` other than 0 sets ``STATUS.write_error``
and records its write's drain sequence number. ``bready`` and ``rready`` are high
except in reset.

The bridge sustains one 64-byte line every two cycles in each direction, reads
and full-line writes together, while the memory's latencies stay within the
bounds below. One line every two cycles holds for full-line writes and for partial
writes that fill their lines. A line that drains with some bytes invalid holds
the decision for one cycle of the byte-valid port, so partial writes to
separate lines run slower.

Each latency is counted from the cycle of the first event to the cycle of the
second, with the ready inputs high.

.. list-table::
   :header-rows: 1

   * - latency
     - from
     - to
     - at most
   * - R
     - AR handshake
     - first R beat
     - 102 cycles
   * - B
     - last W beat
     - B response
     - 248 cycles

A read holds one of the 64 tags for its R latency plus 14 cycles, and a
full-line write holds one for 12 cycles. Commands are decided in order, so a
read that waits for a tag holds back every command behind it. With an R latency
of L cycles above the bound, a stream that alternates full-line reads and
writes runs at (L + 26) / 64 cycles per line in both directions. The B latency
does not slow reads, because a write is answered once its bytes are in the line
buffer.

AXI4-Lite
---------

One MMIO command is outstanding at a time. A write drives AW and W in the same
cycle, and each stays valid until its ready. ``axil_awaddr`` and ``axil_araddr``
are the byte address of the access, and ``axil_wdata`` carries bytes ``pa[4:3]``
of the data beat, with ``axil_wstrb`` set for the bytes of the access.
``bready`` and ``rready`` are high except in reset.

AHB-Lite slave
--------------

The slave takes 32-bit transfers (``hsize`` 2) at word-aligned addresses. It
inserts wait states while the access crosses to ``clk`` and back, and answers
with the two-cycle ERROR response for any other size, an unmapped address, or
while ``rst_n`` is asserted. IDLE and BUSY transfers get a zero-wait OKAY.
``ahb_irq`` is high while any bit of ``STATUS`` that is enabled in
``IRQ_ENABLE`` is set.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``BRIDGE_ID``
     - RO
     - 0x4C50_4342
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_4000
     - [0] flush, writes 1 to close every open line, reads 0. [15:8] merge window in cycles, 0 disables it
   * - 0x008
     - ``STATUS``
     - W1C
     - 0
     - [0] write_error, [1] read_error, [2] mmio_error, [3] command overflow, [4] data overflow
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable per ``STATUS`` bit
   * - 0x010
     - ``ERROR_SEQ``
     - RO
     - 0
     - [15:0] drain sequence number of the first write with a bad B response since ``write_error`` was cleared
   * - 0x014
     - ``OVERLAP_COUNT``
     - RO
     - 0
     - writes that replaced bytes already valid in their line, saturating
   * - 0x018
     - ``FAIL_COUNT``
     - RO
     - 0
     - commands answered with a fail response at decode, saturating
   * - 0x020
     - ``MEM_BASE_LO``
     - RW
     - 0
     - base bits 31:12 in [31:12]
   * - 0x024
     - ``MEM_BASE_HI``
     - RW
     - 0
     - base bits 63:32
   * - 0x028
     - ``MEM_SIZE``
     - RW
     - 0x8000_0030
     - [5:0] N, [31] enable
   * - 0x030
     - ``MMIO_BASE_LO``
     - RW
     - 0
     - base bits 31:12 in [31:12]
   * - 0x034
     - ``MMIO_BASE_HI``
     - RW
     - 0x0001_0000
     - base bits 63:32
   * - 0x038
     - ``MMIO_SIZE``
     - RW
     - 0x8000_0020
     - [5:0] N, [31] enable
   * - 0x040
     - ``ERROR_ADDR_LO``
     - RO
     - 0
     - address bits 31:0 of the recorded command
   * - 0x044
     - ``ERROR_ADDR_HI``
     - RO
     - 0
     - [15:0] address bits 47:32 of the recorded command

Bits outside a register's named fields read 0 and ignore writes. A value of N
outside its range is clipped to the range when it is written, so a read
returns the clipped value. Writes to read-only registers are ignored with an
OKAY response. Offsets 0x01C, 0x02C, 0x03C and 0x048 upward are unmapped.

``STATUS.read_error`` is set when the last R beat of a read with an error
arrives, and ``mmio_error`` when the AXI4-Lite error response arrives, both
before the fail response leaves. An event in the same cycle as a write of 1 to
its ``STATUS`` bit wins, and the bit stays set.

``ERROR_ADDR_LO`` and ``ERROR_ADDR_HI`` record ``pa[47:0]`` of the first
command answered with fail code 0x8 since ``STATUS`` bits 1 (read_error) and 2
(mmio_error) were last both clear. Both bits are clear after reset. The two
registers are loaded together when the response flit is sent and keep their
value until the next load. ``ERROR_SEQ`` is loaded by the first bad B response
while ``write_error`` is clear.

Ordering
--------

Commands are accepted in the order they arrive. Where two requests meet on one
address or resource the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write, then read of an overlapping address
     - the read returns every byte of every write accepted before it. For
       ``pr_rd_mem`` the rule covers the whole 32-byte half that it returns.
   * - read, then write of an overlapping address
     - free: the read may or may not see the write
   * - overlapping writes
     - memory ends with the bytes of the later accepted write
   * - two lines open in turn on one address
     - they reach memory in the order they closed, so the later write wins
   * - writes, then an MMIO command
     - the AXI4-Lite request is issued after the B response of every write accepted before it
   * - reads, then an MMIO command
     - the reads' AR requests are issued before the AXI4-Lite request, and their data may return later
   * - an MMIO command, then a read or MMIO command
     - the later request is first valid after the MMIO request is first valid.
       A read does not wait for the MMIO response, and a second MMIO command
       does.
   * - an MMIO command, then a write
     - free: the write may reach memory before the AXI4-Lite request
   * - responses
     - free: any order

Resets
------

While ``rst_n`` is asserted the bridge returns no credit, drives no TL or AXI
valid, holds ``axi_bready``, ``axi_rready``, ``axil_bready`` and ``axil_rready``
low, and answers an AHB access to a register with ERROR. Every ``clk`` register
returns to its reset value. The neighbours on the TL, AXI4 and AXI4-Lite ports
are reset with it.

While ``hrst_n`` is asserted the AHB slave accepts no transfer, and from the
second rising edge of ``hclk`` after ``hrst_n`` falls it holds
``ahb_hreadyout`` high and ``ahb_irq`` low. The master must drive IDLE on
``ahb_htrans`` while ``hrst_n`` is asserted, as AHB-Lite requires. The
registers in the ``clk`` domain keep their values, and a register access in
flight is dropped on both sides.

``rst_n`` must be held low for at least 16 ``clk`` cycles and 5 ``hclk``
cycles, and ``hrst_n`` for at least 4 ``hclk`` cycles and 5 ``clk`` cycles. The
specification derives both.

The slave's synchronized reset is released 2 or 3 ``hclk`` cycles after
``hrst_n`` rises, and a transfer may start in the first cycle after ``hrst_n``
rises. A transfer whose address phase is sampled before the release is held
with ``ahb_hreadyout`` low and is served once the slave is out of reset, so
the first transfer after ``hrst_n`` gets up to three wait states more than a
later one. After ``rst_n`` is released, register accesses are answered with ERROR
for up to 4 ``clk`` and 4 ``hclk`` cycles more, until each side has seen the
other out of reset.
