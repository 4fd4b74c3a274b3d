Skagit-QM interface
===================

Skagit-QM takes DOCSIS MAC frames and grants from the modem's host on a 16-bit
source-synchronous bus, stores the frames in a shared 32 KB buffer, and sends
one segment for each grant to the burst PHY on a 16-bit forwarded-clock bus.
This document gives what is seen at the pins and in the registers, which is
everything a testbench needs. ``NUM_FLOWS`` is 64.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 68

   * - port
     - dir
     - clock
     - function
   * - clk_core
     - in
     -
     - core clock, 102.4 MHz (9.765625 ns)
   * - rst_n
     - in
     - async
     - chip reset, active low, asserted asynchronously
   * - test_mode
     - in
     - static
     - 1 selects scan: every scanned register on clk_core, resets bypassed, SRAMs disabled.
       Held at 0 outside test
   * - scan_en
     - in
     - clk_core
     - scan shift enable. It drives the test enable of every clock gate and the scan select
       of every scan flop, also with test_mode at 0, and must be held at 0 outside test
   * - ing_clk
     - in
     -
     - ingress clock from the host, 100 MHz, asynchronous to clk_core
   * - ing_valid
     - in
     - ing_clk
     - a beat is on ing_data
   * - ing_sof
     - in
     - ing_clk
     - the beat is the first of a message
   * - ing_data[15:0]
     - in
     - ing_clk
     - message beat; ing_data[3:0] are the scan chain inputs when test_mode is 1
   * - ing_xoff
     - out
     - clk_core
     - the host must not begin new frame messages (asynchronous to ing_clk)
   * - eg_clk
     - out
     -
     - forwarded egress clock, clk_core divided by 2 (51.2 MHz)
   * - eg_valid
     - out
     - eg_clk
     - a segment beat is on eg_data
   * - eg_sos
     - out
     - eg_clk
     - the beat is the first of a segment
   * - eg_data[15:0]
     - out
     - eg_clk
     - segment beat; eg_data[3:0] are the scan chain outputs when test_mode is 1
   * - spi_sclk, spi_cs_n, spi_mosi
     - in
     - async
     - SPI slave, mode 0, up to 10 MHz, sampled by clk_core
   * - spi_miso
     - out
     - async
     - SPI read data, driven low while spi_cs_n is high
   * - irq_n
     - out
     - async
     - interrupt, low while an enabled status bit is set
   * - tck, tms, tdi, trst_n
     - in
     - tck
     - IEEE 1149.1 test access port, TCK up to 20 MHz
   * - tdo
     - out
     - tck
     - test data out, changes on the falling edge of TCK

Ingress bus
-----------

The host drives ing_valid, ing_sof and ing_data, launched on the rising edge of
ing_clk, and the chip samples them on the next rising edge. A beat is a cycle
with ing_valid at 1. The host may leave idle cycles (ing_valid at 0) anywhere,
also inside a message. Every message starts with a beat that has ing_sof at 1,
and ing_sof is 0 on all its other beats. Beats are big-endian: the earlier byte
of a pair is in ing_data[15:8].

Beat 0 of every message is a header:

=========  ======================================================
bits       field
=========  ======================================================
15:12      type: 1 frame, 2 grant; other values are ignored
11:8       0
7:0        flow number, 0 to NUM_FLOWS-1
=========  ======================================================

A frame message continues with beat 1, the declared length L in bytes (6 to
2047), followed by ceil(L/2) data beats. When L is odd, bits 7:0 of the last
data beat are ignored. A grant message has one more beat, the grant size G in
bytes (16 to 4096). G includes the 8-byte segment header.

A beat with ing_sof at 1 always begins a new message. If it arrives before the
current frame message has all its beats, that frame is aborted: it is discarded
and its cells are returned (FRAMES_ABORTED). A frame cut short before its length
beat still goes through steps 1 and 2 of "Frames", and counts in FRAMES_ABORTED
only when neither drops it. A frame that was already dropped is not counted
again when ing_sof cuts it short. A grant message cut short this way is
discarded without a count. Beats that arrive with no message in progress,
and the rest of a message of unknown type, are ignored.

Frames
~~~~~~

Bytes 2 and 3 of a frame are the DOCSIS LEN field (big-endian), and the frame
length is 6 + LEN. A frame message is handled as follows, in this order:

1. A flow number of NUM_FLOWS or more, or a declared length outside 6 to 2047,
   drops it (FRAMES_DROPPED_LENGTH) and sets IRQ_STATUS.LENGTH_DROP. Its data
   beats are then ignored up to the next ing_sof.
2. When the datapath is disabled (CONTROL.ENABLE at 0, or a March run in
   progress) or the flow's FLOW_CONTROL.ADMIT bit is 0, it is dropped
   (FRAMES_DROPPED_OFF).
3. When fewer than ceil(L/32) unreserved free cells are left, it is dropped
   (FRAMES_DROPPED_ROOM) and IRQ_STATUS.ROOM_DROP is set.
4. Otherwise it is admitted and reserves ceil(L/32) cells.
5. When its first word arrives and 6 + LEN differs from L, it is dropped
   (FRAMES_DROPPED_LENGTH) and IRQ_STATUS.LENGTH_DROP is set.
6. It is committed after its last byte is stored (FRAMES_IN). Its bytes join
   the flow's backlog only then.

A dropped frame is dropped whole, and nothing of it is sent.

Grants
~~~~~~

A grant asks for one segment of G bytes on the egress for its flow. Grants are
never throttled by ing_xoff. A grant whose flow number is NUM_FLOWS or more, or
whose size is outside 16 to 4096, is dropped. A grant that arrives while the
datapath is disabled is dropped. A grant that finds the grant queue full is
dropped. The queue holds 256 grants, and the fragmenter takes up to two more
from it ahead of the segment on the egress (one whose header waits for the
egress and one in its prefetch register), so while a long segment is sent the
259th grant behind it is the first dropped. Each of these
counts in GRANTS_DROPPED and sets IRQ_STATUS.GRANT_DROP. Every other grant is
queued (GRANTS_IN) and served in arrival order, one segment per grant.

Grants and frames are carried in separate FIFOs, but the chip keeps the bus
order between them: a grant is not served before every frame message that
began ahead of it on the bus has been committed or dropped. So a grant always
sees the frames that the host sent before it. A frame sent after a grant may
also be seen by it, when that frame is committed before the grant's context
update (cycle 3 below).

ing_xoff
~~~~~~~~

ing_xoff is 1 while the datapath is disabled, while the ingress domain is in
reset or not yet seen out of reset by the core, and while fewer than 200
unreserved free cells are left. It is driven by a clk_core register and is
asynchronous to ing_clk.

After ing_xoff rises at its pin, the host may begin at most one more frame
message, within 32 ing_clk cycles, and then begins none until ing_xoff falls.
A message already begun is sent to its end, and grants are sent as needed.
With 200 cells held back, one maximum frame (64 cells), the frame in progress
(64), one more frame (64) and the frame FIFO (at most 4 cells) still find room,
so a host that keeps this rule loses no frame.

The buffer has 1024 cells, of which every flow always holds one empty tail
cell, so 960 cells are shared at NUM_FLOWS = 64.

Latency to the grant queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

Let A be the rising edge of ing_clk that samples the last beat of a grant. The
grant FIFO is written at the next rising edge of ing_clk, A+1. When no frame
message is waiting ahead of the grant, the grant is written into the grant
queue at the fifth rising edge of clk_core after A+1. That edge ends cycle 0 of
the fragmentation pipeline. The count holds in a simulation without delays. In
silicon, where a clk_core edge can nearly coincide with A+1, the pointer
synchroniser may take one more edge, so the write is at the fifth or sixth.

Egress bus
----------

eg_clk is clk_core divided by 2. eg_valid, eg_sos and eg_data change after the
rising edge of eg_clk, and the PHY samples them at the next rising edge. eg_clk
is held low while rst_n is asserted. Every segment is sent as ceil(G/2) beats
with eg_valid at 1 and eg_sos at 1 on the first beat only. Segments may follow
each other without a gap. Between segments eg_valid is 0 and eg_data is 0.

A segment is the 8-byte header, then D data bytes from the flow's backlog, then
G - 8 - D fill bytes of value 0x00. D is the smaller of G - 8 and the flow's
backlog at cycle 3 of the grant's pipeline. When G is odd, bits 7:0 of the last
beat are 0x00 and not part of the segment, and the PHY discards them. A grant
for an empty flow gives a header and fill.

The data bytes continue the flow's byte stream exactly where its last segment
ended: the frames of a flow are sent in the order that they were committed,
cut at any byte, with no byte left out or repeated, and without the gaps that
the cells leave.

Segment header
~~~~~~~~~~~~~~

============  ==============================================================
bytes         field
============  ==============================================================
0 bit 7       FIRST_FRAME: a frame begins within the segment's data bytes
0 bit 6       0
0 bits 5:0,   POINTER[13:0]: the index within the data bytes (0 is the byte
1             after the header) of the first byte of the first frame that
              begins there; 0 when FIRST_FRAME is 0
2, 3          SEQUENCE[12:0] in bits 15:3, and 0 in bits 2:0
4, 5          DATA_BYTES: D, in bits 12:0, and 0 in bits 15:13
6, 7          HCS: CRC-16 over bytes 0 to 5
============  ==============================================================

Multi-byte fields are big-endian. The HCS uses the polynomial
x^16 + x^12 + x^5 + 1, starts at 0xFFFF, takes each byte most significant bit
first, and is sent without inversion. For the nine bytes of "123456789" it
gives 0x29B1.

SEQUENCE is kept for each flow. It is 0 in the first segment after a reset or
a March run and counts up by one for every segment of the flow, empty ones
included, wrapping at 8192.

A frame begins within the segment when the bytes left in the flow's current
frame are fewer than D. Its pointer is then that number of bytes. After a
reset, and after a segment that ended exactly at the end of a frame, no bytes
are left, so a frame in the backlog begins at pointer 0.

Example: flow 3 holds one 70-byte frame and gets three 40-byte grants. The
first segment carries bytes 0 to 31 (FIRST_FRAME 1, POINTER 0, DATA_BYTES 32),
the second bytes 32 to 63 (FIRST_FRAME 0, DATA_BYTES 32), and the third bytes
64 to 69 and 26 fill bytes (FIRST_FRAME 0, DATA_BYTES 6). Their SEQUENCE values
are 0, 1 and 2.

Latency
~~~~~~~

For a grant that meets an empty grant queue and an idle egress, the first
header beat is launched by the sixth or seventh clk_core edge after the end of
cycle 0, depending on the phase of eg_clk, and the limit is nine cycles. A
segment whose head is on the last byte of a cell, with two bytes of its frame
left, starts on the eighth edge at the earlier phase, so that its data beats
follow the header without a gap. Back
to back grants down to 16 bytes leave no idle beat between their segments while
grants are queued.

SPI registers
-------------

A transaction is spi_cs_n low for 24 rising edges of spi_sclk: first a R/W bit
(1 reads), then a 7-bit address, then 16 data bits, all most significant bit
first. The chip samples spi_mosi at rising edges of spi_sclk and changes
spi_miso after falling edges. On a read it drives the 16 data bits from the
falling edge after the eighth rising edge, and 0 before them. A write takes
effect after the 24th rising edge. A transaction with fewer bits is discarded,
and bits after the 24th are ignored. spi_cs_n must stay high for at least
50 ns between transactions, and spi_sclk must be low when spi_cs_n falls. Each
phase of spi_sclk must last at least 45 ns, and so must the time from the fall
of spi_cs_n to the first rising edge of spi_sclk and from the last falling
edge to the rise of spi_cs_n, because all three pins are sampled through
synchronisers.

Counters are 16 bits wide, stop at 0xFFFF and are cleared by any write. Status
bits in IRQ_STATUS are cleared by writing 1. Reads of an unused address return
0, and writes to it are ignored. Bits that the table does not name read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 10 54

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - R
     - 0x5A61
     - chip identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0001
     - bit 0 ENABLE: the datapath takes frames and grants; bit 1 INGRESS_RESET:
       holds the ingress domain and its FIFOs in reset
   * - 0x02
     - STATUS
     - R
     -
     - bit 0 INGRESS_READY: the core has seen the ingress domain out of reset;
       bit 1 DRAINED: ENABLE is 0 and no frame, grant or segment is in
       progress; bit 2 XOFF: the state of ing_xoff; bit 3 BIST_BUSY: a March
       run holds the memories
   * - 0x03
     - IRQ_STATUS
     - R/W1C
     - 0x0000
     - bit 0 GRANT_DROP, bit 1 ROOM_DROP, bit 2 LENGTH_DROP, bit 3 ABORT
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0x0001
     - one enable for each IRQ_STATUS bit
   * - 0x05
     - FREE_CELLS
     - R
     -
     - unreserved free cells
   * - 0x06
     - FRAMES_IN
     - counter
     -
     - frames committed
   * - 0x07
     - FRAMES_DROPPED_ROOM
     - counter
     -
     - frames dropped for lack of cells
   * - 0x08
     - FRAMES_DROPPED_LENGTH
     - counter
     -
     - frames dropped for a bad flow number, a bad length or a LEN mismatch
   * - 0x09
     - FRAMES_DROPPED_OFF
     - counter
     -
     - frames dropped because the datapath or the flow was disabled
   * - 0x0A
     - FRAMES_ABORTED
     - counter
     -
     - frames cut short by ing_sof or by the ingress reset
   * - 0x0B
     - GRANTS_IN
     - counter
     -
     - grants queued
   * - 0x0C
     - GRANTS_DROPPED
     - counter
     -
     - grants dropped
   * - 0x0D
     - SEGMENTS
     - counter
     -
     - segments whose header has been sent
   * - 0x10
     - FLOW_SELECT
     - RW
     - 0x0000
     - bits 5:0 select the flow for the FLOW registers
   * - 0x11
     - FLOW_CONTROL
     - RW
     - 0x0001
     - bit 0 ADMIT of the selected flow (every flow resets to 1)
   * - 0x12
     - FLOW_BACKLOG
     - R
     -
     - committed bytes of the selected flow not yet sent
   * - 0x13
     - FLOW_FRAMES
     - R
     -
     - frames committed on the selected flow, modulo 65536
   * - 0x14
     - FLOW_BYTES_IN_LOW
     - R
     -
     - bytes committed on the selected flow, bits 15:0
   * - 0x15
     - FLOW_BYTES_IN_HIGH
     - R
     -
     - the same, bits 31:16
   * - 0x16
     - FLOW_BYTES_OUT_LOW
     - R
     -
     - data bytes sent on the selected flow, bits 15:0
   * - 0x17
     - FLOW_BYTES_OUT_HIGH
     - R
     -
     - the same, bits 31:16
   * - 0x18
     - NUM_FLOWS
     - R
     -
     - the number of flows

FLOW_BACKLOG is live. FLOW_FRAMES and the byte counts are read from the flow
contexts when FLOW_SELECT is written, and hold those values until the next
write of FLOW_SELECT. irq_n is low while any bit of IRQ_STATUS AND IRQ_ENABLE
is 1.

Where requests meet
-------------------

=====================================  ===============================================
case                                   outcome
=====================================  ===============================================
frame commit and segment on one flow   both apply in the same cycle; the backlog
in one cycle                           gains the frame and loses the segment's bytes
frame sent before a grant              the grant is served after that frame is
                                       committed or dropped
frame sent after a grant               the segment may or may not carry it: it does
                                       when the frame is committed before cycle 3
two grants for one flow back to back   the second continues exactly where the first
                                       ended, whatever the walk's progress
bank write and bank read on one bank   the read goes first, the write waits one
in one cycle                           cycle; the outcome is the same
cell freed by a segment and allocated  a cell is freed only after its last data word
to a new frame                         has been read for the egress, and counts in
                                       FREE_CELLS again within ten clk_core cycles of
                                       that read
SPI write of a counter in the cycle    the counter is cleared and the event is lost
of an event
SPI write of an IRQ_STATUS bit in the  the bit stays set
cycle of its event
FLOW_SELECT written during traffic     the snapshot is taken at some cycle after the
                                       write and before the next SPI transaction
                                       ends; the order against commits is free
grant queue full and a grant arrives   the grant is dropped
two March groups started together      they run together; each uses only its own
                                       memories
=====================================  ===============================================

Resets
------

rst_n resets the core, ingress and egress domains together: every frame in
flight, every queued grant, the buffer, the flow contexts, the counters and
the registers. The TAP and IJTAG network are not reset by rst_n. Each domain
leaves reset through its own two-flop synchroniser, so the ingress domain
stays in reset while ing_clk is stopped. While a domain is in reset its port
takes nothing: eg_valid is 0, spi_miso is 0 and ing_xoff is 1. ing_xoff stays
1 until the core has seen, through a synchroniser, that the ingress domain is
out of reset.

CONTROL.INGRESS_RESET holds the ingress domain in reset and empties its two
FIFOs, alone. A frame that is partly stored is aborted and its cells are
returned (FRAMES_ABORTED). Frames still wholly in the frame FIFO and grants
still in the grant FIFO are lost without a count. Committed frames, queued
grants and segments in progress are kept.

rst_n also ends a March run in progress and clears DONE and FAIL, because
the controllers are in the core domain.

trst_n resets only the TAP and the IJTAG network: the TAP goes to
Test-Logic-Reset, the IR selects IDCODE, the SIBs close and the TDR start bits
become 0. A March run in progress goes on, and trst_n starts none. TMS must be
held at 1 while trst_n rises, as IEEE 1149.1 asks. The TAP state register is
released asynchronously, and with TMS at 1 a TCK edge at the release leaves it
in Test-Logic-Reset whichever way the edge falls.

After rst_n, or after INGRESS_RESET is cleared, the host sends no message,
grants included, until STATUS.INGRESS_READY reads 1, with ing_clk running.
Messages sent before that are lost. After rst_n the buffer is empty, so ing_xoff
seen low shows the same. After INGRESS_RESET it need not fall, because the
committed frames are kept and ing_xoff stays 1 while fewer than 200 unreserved
cells are left. For example, with 768 of the 960 shared cells held by committed
frames, INGRESS_READY reads 1 while ing_xoff stays 1 until grants free cells.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary-scan register. Capture-IR loads 0b0001.

===========  ======  =================================================
instruction  code    data register
===========  ======  =================================================
IDCODE       0b0001  32-bit IDCODE, 0x05A61001 (the reset instruction)
IJTAG        0b0100  the SIB chain of the IJTAG network
BYPASS       0b1111  1-bit bypass; also every unused code
===========  ======  =================================================

TDI and TMS are sampled on the rising edge of TCK and TDO changes on the
falling edge. TDO is 0 outside Shift-IR and Shift-DR.

IJTAG network
~~~~~~~~~~~~~

The IJTAG register is a chain of four segment insertion bits (SIBs), one for
each memory group. From TDI to TDO the chain is SIB0, then the group 0 TDR when
SIB0 is open, then SIB1, the group 1 TDR when open, and so on up to SIB3 and
its TDR. Closed, the chain is 4 bits long. A SIB takes the value shifted into
it at Update-DR. Every SIB captures its own state.

Each group TDR holds, from the bit nearest TDI to the bit nearest TDO: one
FAIL bit for each memory of the group (the highest memory number first), DONE
and START. START is written at Update-DR and holds its value while the SIB is
closed. FAIL and DONE are read-only and captured at Capture-DR, and START
captures its own value.

================  ===========================================  ========
group             memories, in FAIL bit order 0 upwards          length
================  ===========================================  ========
0                 bank 0, bank 1, bank 2, bank 3                6
1                 link RAM, free list                           4
2                 head context, tail context                    4
3                 grant queue                                   3
================  ===========================================  ========

A March C- run of a group starts on a rising edge of its START bit, as seen
through a synchroniser in the core, and only while STATUS.DRAINED is 1. A
rising edge that arrives while the datapath is not drained is held until it
is, and rst_n cancels it. A rising edge during a run of the same group is held
too, and starts another run when that one ends. A run clears DONE and FAIL,
and sets DONE when it ends, with a FAIL bit set for each memory that read back
a wrong value. DONE
and FAIL hold until the next run. Neither trst_n nor rst_n makes a rising edge,
so a new run needs START written to 0 and then to 1. A run takes 10 N cycles of
clk_core for memories of N words, so group 0 needs about 100 us. The SIB may be
closed while the run goes on. Groups run in parallel when started together.

A March run overwrites the buffer and the contexts. The datapath is held empty
while any group runs, and restarts empty: no backlog, every flow at sequence
0, FLOW_FRAMES and the flow byte counts at 0 (as read after the next write of
FLOW_SELECT), and every cell free. Software disables the datapath and waits
for DRAINED before it starts a run, and enables it again when every group
reports DONE.

Scan
----

With test_mode at 1, every register outside the TCK domain is on one of four
scan chains, clocked by clk_core. Chain i enters on ing_data[i] and leaves on
eg_data[i]. scan_en at 1 shifts. The TAP and IJTAG registers are not on the
chains.
