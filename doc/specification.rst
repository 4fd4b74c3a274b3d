Skagit-QM specification
=======================

Skagit-QM sits between a cable modem's host and its upstream burst PHY. The
host keeps each service flow's backlog in DRAM and sends us DOCSIS MAC frames,
tagged by flow, and grants decoded from the bandwidth maps, both on one 16-bit
source-synchronous bus. We store the frames as 32-byte cells in a shared 32 KB
buffer, linked per flow. For each grant we resume the flow where its last
segment ended, cut the granted bytes across cell and frame boundaries, put an
8-byte continuous-concatenation header in front and stream the segment to the
PHY on a 16-bit forwarded-clock bus.

Everything seen at the pins and in the registers is fixed in the Skagit-QM
interface, and this specification does not restate it. Here we explain how the
chip does it, how it is laid out and clocked, and why it is sized as it is.

The chip is one flat level, ``skagit_chip``, of about 30,000 instances and nine
SRAMs in IHP SG13G2. The core clock runs at 102.4 MHz, the upstream sample rate.
A flat chip fits one placement and routing run of a few hours, and a hardened
core would only add abstract views and a second timing and IR budget.
``NUM_FLOWS`` is 64. The contexts have 64 entries, so the flow count can be
lowered to 32 after trial synthesis but not raised without more macros.

Data flow
---------

A frame message enters on the west pads. u_ingress samples the beats on
ing_clk, decodes the message header, packs the frame data into 64-bit words and
writes them to an 8-entry frame FIFO. Grant messages go to their own 8-entry
grant FIFO, so grants never queue behind frame data, which would hold up the
segments that free the buffer. Both FIFOs are flops with Gray pointers and are read on clk_core.

u_enqueue takes the frames one at a time. It admits each one, reserves its
cells, writes its words to the banks, links its cells into the flow's chain and
commits it to the flow. It also checks each grant, holds it until the frames
sent before it are resolved, and pushes it into the grant queue.

u_frag serves the grants in order. It reads the flow's head context, works out
the header fields and the flow's new position, walks the cell chain, issues the
bank reads for the data bytes and frees the cells it has finished with.
u_aligner builds the header and its HCS, lines the data bytes up into 16-bit
beats, appends the fill and drives the east pads on eg_clk_div, with eg_clk
forwarded from the same divider.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 58 26

   * - instance
     - unit
     - clock
   * - u_pads
     - pad ring instances
     - none
   * - u_clkrst
     - eg_clk_div divider, test-mode clock muxes, reset synchronisers
     - all
   * - u_ingress
     - pad capture registers, message decoder, 16-to-64 packer, frame FIFO
       (8 entries) and grant FIFO (8 entries) in flops with Gray pointers
     - ing_clk, clk_core
   * - u_enqueue
     - frame and grant dispatch, cell allocation, tail context, link writes,
       abort walk, flow state updates, grant queue pushes
     - clk_core
   * - u_banks
     - four bank wrappers with read and write arbitration and read capture,
       link RAM, free list and allocation counter
     - clk_core
   * - u_frag
     - grant queue, grant prefetch, head context with bypass, chain walk,
       cell freeing, bank read requests, header fields
     - clk_core
   * - u_aligner
     - header assembly and HCS, byte aligner, egress output registers
     - clk_core, eg_clk_div
   * - u_spi
     - SPI slave and register file
     - clk_core
   * - u_tap, u_ijtag
     - 1149.1 TAP controller, IR, IDCODE, BYPASS, SIB chain and group TDRs
     - tck
   * - u_mbist_g0 to u_mbist_g3
     - March C- controllers, one for each memory group
     - clk_core

The flow state array is held in flops because the enqueue and the fragmenter
both update it in the same cycle. For each flow it holds the backlog in bytes
(16 bits, added at commit and subtracted at each segment's context update), the
valid bits of the two contexts and the ADMIT bit. A flow holds at most 960
cells, or 30,720 bytes, so 16 bits of backlog are enough.

Buffer organization
-------------------

Cell c is four 64-bit words, and word w lives in bank w at address c. A cell
therefore touches each bank once. Every frame starts at word 0 of a fresh cell,
so a frame of L bytes takes ceil(L/32) cells and only its last cell can be
partly filled.

The link RAM holds one entry per cell: the next cell (10 bits), end of frame
(1 bit) and the fill minus 1 (5 bits). The free list (u_free) is a FIFO of
freed cell numbers. The allocation counter hands out cells NUM_FLOWS to 1023
once after each reset or March run, and only then does allocation draw on the
free list. free_cells counts every free cell: the ones never handed out, the
ones in the list and the one presented on alloc_cell.

Every flow always owns one empty tail cell. When a cell closes, because it is
full or its frame has ended, the enqueue takes a new cell and writes the closing
cell's link entry, which then already knows its next cell. A link entry is
therefore written once per use of its cell, and the new cell is either the
frame's next cell or the flow's new empty tail. After reset flow f owns cell f
as both head and tail, and the free list is empty, so no initial sweep is
needed. A context whose valid bit is clear reads as head and tail cell f, offset
0 and bytes left 0.

For example, the first frame on flow 4 after reset is 70 bytes long. Its first
32 bytes fill cell 4, which closes and takes cell 64 (link entry: next 64, not
the end, fill 32). Bytes 32 to 63 fill cell 64, which takes cell 65. Bytes 64
to 69 go into word 0 of cell 65, the frame ends, and cell 65 takes cell 66
(next 66, end of frame, fill 6). Cell 66 is flow 4's new empty tail. The frame
took three cells, which is ceil(70/32), and the flow's head is still cell 4.

Of the 1024 cells, 64 are the flows' empty tails, so 960 are shared. Cell
ownership, the order of each flow's cells and the return of aborted cells are
what the message model checks (see Models).

Enqueue
-------

Admission
~~~~~~~~~

The decoder turns each frame message into a tag entry carrying the flow, the
declared length L and a bad bit for an out-of-range flow number or length. The
enqueue handles the tag in the order given in "Frames" of the Skagit-QM
interface. When the frame is admitted, ceil(L/32) cells are reserved at once,
so a frame never stops part-way for lack of cells. The enqueue keeps the count
of reserved cells, and the unreserved free cells (free_cells less the reserved
count) drive ing_xoff and FREE_CELLS.

When the frame's first word arrives, the enqueue compares 6 + LEN with L. A
mismatch drops the frame before any of its cells has closed, so only the
reservation has to be released.

Writes and commit
~~~~~~~~~~~~~~~~~

Word k of a frame goes to bank k mod 4 at the current cell. After the fourth
word of a cell, or after the frame's last word, the cell closes (alloc_take
and a link write) and the reservation drops by one. When the last word has been
written, the enqueue waits until its last link write has been acked and no
bank write is still in a write buffer (bank_write_buffered at 0), and then
raises commit_valid with the flow and the frame length. A bank write that has
left its buffer is in the macro's input registers and lands at the end of that
cycle, before any read that the commit can cause, so the fragmenter never reads
a word or link entry of a committed frame that has not been written. The commit
adds the length to the flow's backlog and updates the tail context (the new
empty tail and the frame and byte counters).

The flow, length and index of the frame waiting for its commit are held apart
from the commit outputs, so the next frame's last word can be stored in the
cycle in which the commit fires. A one-word frame then takes four cycles (tag,
two context cycles and the word), and its commit can slip by two cycles behind
reads of the same bank before it holds up the next frame. Line-rate 6-byte
frames arrive every 5.12 cycles, so the enqueue has 1.12 cycles a frame in
hand on top of that.

Aborts
~~~~~~

A frame is aborted by an abort entry in the frame FIFO (a new ing_sof before
the frame's last beat) or by the ingress reset. The tail context is written
only at commit, so an aborted frame leaves its flow's tail at the old empty
cell. The enqueue releases the rest of the reservation and walks the frame's
chain from the first cell that it took (the one after the old tail) to the cell
it was filling, on link read port 2, pushing each cell onto the free list
through push port 1. A frame cut off before its first
cell closed took no cell and needs no walk.

The walk runs beside the frames that follow, because the frame FIFO holds only
eight entries and the host is not throttled by it. A walk that is due while
another runs waits in a queue of first and last cells. The longest walk is 63
hops at three to four cycles each, about 250 cycles. An abort that needs a walk
comes at least 19 beats after the previous one (two header beats and 17 data
beats to close one cell), so at most 13 of them can queue behind the longest
walk. Over any longer stretch the walks keep up easily, since a frame closes a
cell every 16 beats at most while a hop takes four cycles at most.

Grants and their order
~~~~~~~~~~~~~~~~~~~~~~

The enqueue drops a grant with a bad flow number or size, and every grant while
the datapath is disabled. The fragmenter drops a grant that finds the grant
queue full.

A grant must not overtake a frame that was sent before it on the bus, although
the two travel in separate FIFOs. The decoder counts the frame messages it has
begun, modulo 256, and stamps that count into each grant entry
(``grant_entry.frames``). The enqueue counts the frames it has resolved
(committed, dropped at any step, or aborted). The resolved count is the number
of frames ahead of which every frame is resolved: the index of the frame
waiting for its commit while there is one, else that of the frame being stored,
else the tag count. It pops a grant and raises gq_push once the resolved count
has reached the grant's stamp, so every frame begun before the grant has been
committed or dropped by then.

The count can pass a stamp without equalling it. When the frame after a grant
is dropped or aborted while the frame before the grant waits for its commit,
the count steps by two in the cycle of the commit (from 22 to 24, say, with a
grant stamped 23 waiting). The comparison is therefore made modulo 256 on the
difference, and a grant goes when the count is equal to its stamp or ahead of
it by less than 128. Only the frames in the frame FIFO, the one in the enqueue
and the one on the bus can lie between the two counts, about ten, so the count
is never more than that behind a stamp and never more than two ahead.

Both counts start at 0 when the ingress domain leaves reset. The enqueue holds
its resolved count at 0 while the ingress domain is in reset, with rst_n or with
CONTROL.INGRESS_RESET, because otherwise the first grant after an ingress reset
would wait for a count that it never reaches.

For example, after reset the host sends a 70-byte frame on flow 3 and then a
40-byte grant on flow 3. The grant carries the stamp 1 and waits in the enqueue
until the frame has been committed, so its segment carries the frame's first 32
bytes.

Fragmentation pipeline
----------------------

Latency path
~~~~~~~~~~~~

The 9-cycle limit counts from the cycle in which the grant is written into the
grant queue (cycle 0). The two-port grant queue has no same-address bypass, so
when the queue and the prefetch register are both empty, the arriving grant is
loaded into the prefetch register at the same edge as the queue write. For that
uncontended grant the pipeline runs as follows.

.. list-table:: Uncontended grant
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - action
   * - -1
     - gq_push is high. u_frag registers the grant into the grant queue's
       write port inputs at the end of the cycle.
   * - 0
     - The grant queue samples the write. With the queue and the prefetch
       register empty, the same edge loads the prefetch register and the head
       context read address.
   * - 1
     - The head context macro samples the address.
   * - 2
     - dout_q captures the context at the end of the cycle.
   * - 3
     - From the context, or from the update register (bypass), and the flow's
       backlog: D, FIRST_FRAME, POINTER, the next sequence and the new offset
       and bytes left. The update register and the backlog are written at the
       end of the cycle.
   * - 4
     - Header bytes and HCS (CRC-16 over the first six bytes). The first bank
       read for the data is issued.
   * - 5
     - u_aligner loads its clk_core output register.
   * - 6 or 7
     - The eg_clk_div register launches the first header beat at the end of
       cycle 6, or of cycle 7 when eg_clk_div does not rise at that edge.

The first data beat is launched four header beats later, at the end of cycle
14 or 15, so its word must reach the aligner by about cycle 12. The bank read
issued in cycle 4 returns in cycle 8, which leaves about four cycles. The
bench measures the latency at both divider phases
(``bench_grant_to_header_cycles``).

One start is held back by a beat. When the head is on the last byte of a
cell and its frame has two bytes left, the aligner does not load the first
header beat in cycle 5 (see "Chain walk"). At the earlier divider phase the
header then leaves at the end of cycle 8, which is still within the limit
of 9. At the later phase it leaves at the end of cycle 7 as before.

Context update and bypass
~~~~~~~~~~~~~~~~~~~~~~~~~

A frame begins within the segment when the bytes left in the current frame are
fewer than D, and the backlog holds more than those bytes. Both are known at
cycle 3 from the context and the flow state array, so the header never waits
for the chain.

Offset and bytes left update in one cycle. A following grant for the same flow
takes them from the update register instead of its own context read, which may
have been issued before the write-back. When the segment stays inside its
current cell and frame, that one cycle is the whole update.

The head context is 64 bits wide, and head cell, offset, bytes left, sequence
and bytes sent need 71. Bytes left (11 bits for each flow) therefore lives in
flops beside the backlog array, and the context word holds bytes sent (32),
sequence (13), head cell (10) and offset (5).

The RTL keeps at most one grant between the prefetch register and cycle 3: the
prefetch register is loaded again only after its grant has computed, and a
grant waits in cycle 3 while the walk of the previous grant is running. Every
context write therefore lands before the next grant's context read or is seen
by it in the update register. The pipeline model found that a deeper pipeline,
with grants waiting in cycles 2 and 3 at once, needs each waiting stage to
watch every context write for its own flow, because a stale read can sit behind
a walk for as long as the walk lasts. The RTL does not allow that overlap and
needs no such watch.

Chain walk
~~~~~~~~~~

When the segment leaves its head cell, the new head comes from the chain walk.
Each hop is a link read on port 0 or 1, acked in cycle t with data in cycle
t+3. When the segment crosses into a new frame, that frame's length is needed
for bytes left, and it comes from bytes 2 and 3 of the frame's word 0, which is
a bank read of four cycles. The next grant on the same flow waits for the
walk's end state and takes it through the same one-cycle bypass.

The plan review's case shows why. Flow 3 holds two 70-byte frames and is served
by 16-byte grants (8 data bytes each). Grant 9 carries bytes 64 to 69 of the
first frame from cell a2 and bytes 0 and 1 of the second frame, so its header
has FIRST_FRAME 1 and POINTER 6. The new head is the second frame's first cell,
reached by a hop from a2, and its bytes left (68) need that frame's length. For
grant 10 the state is not in the context until the walk has ended.

The cost for back-to-back 16-byte grants is estimated here and measured by the
bench and the unit bench of the fragmenter, which see no idle beat. A segment of 16 bytes occupies the egress for
16 cycles, so the next grant launches its header without a gap if it reaches
its own cycle 3 by cycle 19 of the previous one. One frame crossing ends about
cycle 12 (hop requested in cycle 4, link data in 7, word 0 read in 8, data in
12). The worst case is frames of 6 bytes, where 8 data bytes can touch three
frames, so two hops precede the length read and the walk ends about cycle 16.
Both leave the next header on time.

The walk must also stay ahead of its own segment's data beats, and this is
hardest at the start, where the walk begins with the header only six cycles
away. With the header launched at the end of cycle 6, data byte k goes out in
the beat loaded in cycle 13 + 2 x floor(k/2), so its bank read must be issued
by cycle 8 + 2 x floor(k/2). A later header, at the other divider phase or
behind a running segment, only adds time. The first five bytes of a new frame
(the prespan) are read without waiting for its length. Byte 5 and the rest of
the frame wait for it, so a length read issued in cycle t gives the read of
byte 5 in cycle t + 6 (length back in t + 4, span written in t + 5). With p
data bytes before the new frame (its POINTER), the starts compare as follows.

.. list-table:: Reads at the start of a segment
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - start
     - length read
     - byte 5 read
     - data byte
     - read due by
   * - head at the start of a frame
     - 3
     - 9
     - 5
     - 12
   * - frame ends in the head cell
     - 6
     - 12
     - p + 5, p >= 1
     - 14 or later
   * - frame ends in the next cell, p >= 3
     - 9
     - 15
     - p + 5
     - 16 or later
   * - frame ends in the next cell, p = 2
     - 9
     - 15
     - 7
     - 14

The last row is a head on the last byte of a cell (offset 31) with two bytes
left in its frame. It misses by one cycle, which at the earlier divider phase
would leave the eighth beat without its second byte and drop eg_valid inside
the segment. The fragmenter therefore raises ``delay_start`` in cycle 5 for
this start, found from the update register in cycle 4, and the aligner then
holds the first header beat for that cycle. The header leaves at the end of
cycle 8 and every deadline moves two cycles later. Behind the new frame the
walk gains time, because a 6-byte frame costs five cycles of walk (a length
read and a span) and gives six cycles of egress. The budget thus covers the data
beats of every segment as well as the next grant's header. The fragmenter's
unit bench checks every head offset with 0 to 4 bytes left at both phases,
and bench run ``segment_gap`` checks the offset 31 start at the pins.

In steady state a hop covers up to 32 bytes every three cycles, about 11 bytes a
cycle, against the egress's one byte. With 6-byte frames it covers 2 bytes a
cycle, which is still twice the egress rate.

Freeing cells
~~~~~~~~~~~~~

A cell is freed only after its last data word has been read for the egress.
The chain walk runs well ahead of the egress, so it must not free the cells it
passes. The cells are pushed by the logic that issues the bank reads, on push
port 0, once u_banks has accepted the read of the cell's last word in use. A
reused cell is written only after a free-list push, an allocation and a frame
word, many cycles after that read. The flow's empty tail is never freed because
D never exceeds the backlog.

Aligner and egress
------------------

u_aligner receives the header fields (``header_t``) and builds the eight header
bytes with their HCS. The data words come back from u_banks with a tag that
says which bytes of the word belong to the segment. The aligner shifts them
into 16-bit beats across cell and frame boundaries, appends 0x00 fill until the
segment has G bytes, and pads the last beat with 0x00 when G is odd. It grants
the fragmenter credits for bank reads so that its buffer never overflows.
When ``delay_start`` is high, which happens only in cycle 5 of a segment that
starts with a slow walk, the aligner does not load that segment's first header
beat in that cycle. It never holds a beat once a segment has begun, so every
segment leaves as ceil(G/2) contiguous beats.

The egress registers for eg_valid, eg_sos and eg_data are clocked by
eg_clk_div, and eg_clk comes from the same divider through the same pad type,
so the output budget is a skew between two matched paths. eg_phase tells the
clk_core side on which edge eg_clk_div rises. The egress takes one byte per core
cycle (16 bits at 51.2 MHz), which is one 64-bit word every 8 cycles.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 31 27 11 13

   * - instance
     - macro
     - content
     - group
     - clock to output, slow
   * - u_bank0 to u_bank3
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - word w of every cell
     - G0
     - 7.35 ns
   * - u_link
     - RM_IHPSG13_1P_1024x16_c2_bm_bist
     - link entry of every cell
     - G1
     - 7.19 ns
   * - u_free
     - RM_IHPSG13_1P_1024x16_c2_bm_bist
     - freed cell numbers (FIFO)
     - G1
     - 7.19 ns
   * - u_ctx_head
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - head cell, offset, sequence, bytes sent (bytes left is kept in flops)
     - G2
     - 5.22 ns
   * - u_ctx_tail
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - tail cell, tail fill, frame and byte counters
     - G2
     - 5.22 ns
   * - u_grantq
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - grant FIFO, port A written, port B read
     - G3
     - 5.32 ns

The clock-to-output figures come from the kit's slow-corner Liberty
(1.08 V, 125 C) at a small load. Against a 9.766 ns period, less 0.3 ns
uncertainty and a 5% late derate on the macro, the time left for the wire and
the capturing register's setup is:

============  ==========================  =========
memory        derated clock to output     left
============  ==========================  =========
bank          7.35 x 1.05 = 7.72 ns       1.75 ns
link, free    7.19 x 1.05 = 7.55 ns       1.92 ns
context       5.22 x 1.05 = 5.48 ns       3.99 ns
grant queue   5.32 x 1.05 = 5.59 ns       3.88 ns
============  ==========================  =========

No logic fits after a bank or the link RAM, so every macro output goes straight
into the wrapper's dout_q register, placed at the macro's pins. Every macro
input (address, data, MEN, WEN, REN) comes from a register too, so that each
input path is a register, the wrapper's test-mode gating and a short wire, and
the macros' timing does not depend on the logic in front of them. Enables
computed from queue state are therefore decided one cycle early. A_DLY and
B_DLY are tied to 1. The BIST clocks take the same clk_core branch as the
functional clocks.

A write that meets a read waits in its bank's one-word buffer and goes in at
the next cycle without a read of that bank. The enqueue's next write to the
same bank can come 4 cycles later, when words of one frame that waited in the
frame FIFO are written back to back. The fragmenter therefore never reads one
bank in more than three consecutive cycles. The rule only matters with short
frames, whose cells hold a single word in bank 0, and there it costs nothing,
because the egress needs a word only every 6 cycles or more.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 38

   * - SDC clock
     - source
     - period
     - relation
   * - clk_core
     - port clk_core
     - 9.765625 ns, 40 ns in scan
     - main clock
   * - ing_clk
     - port ing_clk
     - 10 ns
     - from the host, asynchronous to clk_core
   * - tck
     - port tck
     - 50 ns in every mode
     - asynchronous to every other clock
   * - eg_clk_div
     - clk_core divided by 2 in u_clkrst
     - 19.53125 ns
     - synchronous to clk_core
   * - eg_clk
     - generated on port eg_clk
     - 19.53125 ns
     - forwarded egress clock

Every egress clock name starts with ``eg_clk``. Uncertainty is 0.3 ns for setup
and 0.05 ns for hold on every clock, and the derate is 5% early and late on
cells and nets. Each mode has its own SDC:

- ``func``: test_mode and scan_en held at 0 by case analysis, all five clocks.
- ``scan``: test_mode held at 1. clk_core at 40 ns reaches every scanned
  register through the test-mode clock muxes, and tck at 50 ns still clocks the
  TAP with its port budgets and crossing bounds. scan_en is left free, so shift
  and capture are both timed and both get hold repair.
- ``bist``: the same constraints as ``func``. The SRAM BIST enables come from
  the March controllers' registers, so ``func`` already times every path into
  the BIST ports at 102.4 MHz. A case analysis on those register outputs could
  only take paths away, so none is set, and the mode is kept so that sign-off
  reports it by name.

Resets
------

Each domain has its own reset synchroniser, asserted asynchronously and
released after two edges of the domain's clock. test_mode bypasses the
synchronisers.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - rst_n
     - Resets the core, ingress and egress domains together: every frame in
       flight, every queued grant, the segment on the egress, the buffer
       state, the contexts' valid bits, the counters and the registers. The
       March controllers are in the core domain, so a run in progress stops
       and DONE and FAIL read 0. The ingress domain stays in reset while
       ing_clk is stopped, and ing_xoff stays 1 until the core has seen it out
       of reset. eg_clk is held low. The TAP and the IJTAG network keep their
       state.
   * - CONTROL.INGRESS_RESET
     - Holds the ingress domain and the write side of its FIFOs in reset, and
       clears the FIFOs' read side at every clk_core edge while it is set. A
       frame partly stored is aborted and its cells are returned. Grants in the
       grant FIFO are lost without a count, and the enqueue's resolved-frame
       count is held at 0. Committed frames, queued grants and segments in
       progress are kept.
   * - trst_n
     - Resets the TAP and the IJTAG network only: Test-Logic-Reset, IDCODE,
       the SIBs closed and the START bits at 0. A March run in progress goes
       on.

INGRESS_RESET comes from a clk_core register, so it clears the FIFOs' read
side (head register and read pointers) synchronously, and the enqueue ignores
the head and the grant FIFO from the cycle in which the hold rises. An
asynchronous clear from that register would start one-cycle paths through the
clear arcs into the enqueue, bank and free-list registers, which the timing
checks do not cover. The write pointers' synchronisers are not cleared. The
write side is in reset while the hold lasts, so they read 0 two edges after it
rises, and nothing reads them in the meantime. The hold lasts at least one SPI
write.

No port accepts a transfer while the logic behind it is in reset: eg_valid is
0, spi_miso is 0 and ing_xoff is 1.

START is a level in the TDR. The core samples it through a synchroniser, and an
edge register behind it detects a rising edge. The synchroniser and the edge
register reset to 1 with rst_n, so neither reset makes a rising edge: after
rst_n a START that is still 1 looks unchanged, and trst_n only makes START
fall. A new run therefore needs START written to 0 and then to 1.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - signal
     - direction
     - method
   * - frame and grant FIFO Gray pointers
     - ing_clk to clk_core and back
     - two-flop synchronisers
   * - FIFO data words
     - ing_clk to clk_core
     - read from the FIFO flops, qualified by the pointers
   * - TDR START levels
     - tck to clk_core
     - synchroniser and edge register, reset to 1
   * - DONE and FAIL
     - clk_core to tck
     - synchroniser on DONE, FAIL stable while DONE is 1
   * - spi_sclk, spi_cs_n, spi_mosi
     - pins to clk_core
     - synchronisers
   * - CONTROL.INGRESS_RESET
     - clk_core to ing_clk
     - reset synchroniser
   * - ingress out of reset
     - ing_clk to clk_core
     - synchroniser, gives ingress_ready
   * - rst_n
     - pin to every domain
     - reset synchronisers

ing_xoff, spi_miso and irq_n leave the chip from clk_core registers and are
asynchronous to their receivers. Every crossing and asynchronous port is
constrained by ``set_max_delay -ignore_clock_latency`` of at most one clk_core
period, with ``set_false_path -hold``, and is listed for the crossing check.

Test
----

Scan
~~~~

test_mode selects clk_core at every scanned register's clock root, bypasses the
reset synchronisers, holds every MEN and BIST MEN low, and turns ing_data[3:0]
and eg_data[3:0] into the ends of the four chains. Every clock gate, written in
RTL or inferred, takes scan_en on its test enable (sg13g2_slgcp_1). The flow
replaces every register outside the TCK domain with a scan flop and stitches
four chains of equal length, ordered by placement. The TAP, SIBs and TDRs stay
off the chains and are tested through the TAP.

Memory BIST
~~~~~~~~~~~

There is one March C- controller for each memory group: G0 the four banks, G1
the link RAM and free list, G2 the two contexts and G3 the grant queue. A
controller drives its memories in parallel and compares each one separately.
A run takes 10 N cycles for N words: about 100 us for G0 and G1, 25 us for G3
and 6.3 us for G2. BIST_EN changes only with MEN and BIST MEN low in the cycle
before and after, as the SRAM datasheet requires.

A controller takes its memories only while STATUS.DRAINED is 1, holding a
rising START edge until then. While any group runs, bist_busy disables the
datapath and holds it clear (allocation counter, free list pointers, flow state
and context valid bits), so the datapath restarts empty after the run.

IJTAG access
~~~~~~~~~~~~

The TAP has a 4-bit IR with IDCODE, BYPASS and an IJTAG instruction that puts
the SIB chain (SIB0 to SIB3) between TDI and TDO. Each SIB opens its group's
TDR of FAIL bits, DONE and START. A controller keeps running with its SIB
closed, and holds DONE and FAIL until the next run. The TAP has no
boundary-scan register. The access sequence is given in the Skagit-QM
integration notes, section "Memory BIST through the TAP".

Power
-----

Clock gating
~~~~~~~~~~~~

Each unit has coarse gates written in RTL through skagit_cg, and synthesis adds
fine gates for every register with an enable. At least 92% of flops must end up
behind a gate. The only ungated flops are the synchronisers, the divider and the
TAP state.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - coarse gate open while
   * - u_ingress
     - a message is being received, or a FIFO entry is written; on clk_core,
       an entry waits, or a head or grant is popped
   * - u_enqueue
     - a frame word, grant pop, commit, context access, snapshot or abort walk
       is in hand, or a status register has a new value to take
   * - u_banks
     - a read, a buffered write or a link or free-list access is in flight
   * - SRAM wrappers
     - the macro has an enable high, read data is to be captured, or BIST_EN
       has just changed
   * - u_frag
     - a grant is held, a walk runs or a segment's reads are outstanding
   * - u_aligner
     - a header or data word is held, or a segment is on the egress
   * - u_spi
     - spi_cs_n is low, spi_sclk has an edge to take, a bit count, strobe or
       spi_miso is to be cleared, or irq_n has a new value (all as seen
       through the synchronisers); the configuration and counter registers
       open for a write or an event only
   * - u_mbist_g0 to g3
     - a start request is seen, or the group's run is in progress

Registers outside these gates keep the clock tree's trunk running at idle, so
the registers of each unit sit behind its coarse gates, and the fine gates
that synthesis adds hang below them. Two small groups of the fragmenter (the
backlog read select and the SPI's backlog register) stay on clk with fine
gates that open only for a new value.

Idle
~~~~

The chip is idle when no ingress message is in progress and both FIFOs are
empty, the enqueue, the fragmenter and the aligner are idle (grant queue empty,
no segment on the egress) and no March run is active. This is ``chip_idle`` in
the top. Then every gate is closed and no SRAM has MEN or BIST MEN high, which
an assertion in each SRAM wrapper checks.

Workloads
~~~~~~~~~

Three bench runs give the switching activity:

- ``test=full_load``: line-rate ingress and 16-byte grants on every flow,
  measured while the buffer fills, which is the busiest the chip can be.
- ``test=load25``: a quarter of both.
- ``test=idle``: clocks running, no traffic.

Sign-off's power and IR use ``test=full_load``. Our own script measures all
three on the final netlist with extracted parasitics and checks idle at most
15% and quarter load at most 40% of full-load standard-cell power. These
figures come from the typical corner only.

Static IR drop scales with current, so 2% at 1.25 times full-load power is
2 / 1.25 = 1.6% at full-load power, which is the limit given to sign-off
(19 mV on a 1.2 V rail). The chip is one level, so there is no share for a
lower level.

Floorplan
---------

The die is 1.4 times as tall as wide. Its size follows from 53% starting
utilization of standard cells and macros over the core area less the keep-out.
The estimate below is replaced by the trial synthesis's cell area, and the
outline is fixed from it at RTL freeze.

A bank is 784 um wide, over half the core, so the macros stand in one column
down the middle, with a channel of about 60 um under each for its pin-side
registers. From north to south the column holds bank 3, bank 2, the head
context, the grant queue, the link RAM and free list side by side, the tail
context, bank 1 and bank 0. The control memories sit at mid-height, where the
enqueue in the west strip and the fragmenter and aligner in the east strip meet
them. All macros are R0 or MX, because their supply pins are vertical Metal4
stripes that the Metal5 straps must cross, and every macro's pins (Metal2,
bottom edge) face a channel.

The centred column leaves strips of about 380 um on each side. Ingress logic
fills the west strip beside its pads. The aligner sits in the east strip at
mid-height beside the egress pads, south of the keep-out. The keep-out leaves
only about 80 um of the east strip beside bank 3, so bank 3's read data runs
down that gap to the aligner, which is the long path to watch. The SPI, TAP and
MBIST control sit in the north-west.

The keep-out is 300 by 300 um in the core's north-east corner, with a placement
blockage and routing blockages on Metal1 to Metal5, standard-cell rails
included. Only TopMetal1 and TopMetal2 cross it.

Signals route on Metal1 to Metal5. The power grid is a TopMetal1 and TopMetal2
core ring fed by the twelve core supply pads, TopMetal1 vertical and TopMetal2
horizontal stripes, Metal1 rails, and Metal5 straps over each SRAM down to its
Metal4 supply pins. The SRAMs' VDD! and VDDARRAY! join VDD. The ring's VDD and
VSS wires are 10 um wide and 6 um apart on both layers: the kit's layout rules
(TopMetal2, rule TM2.bR) ask 5.0 um beside a TopMetal2 line wider than 5.0 um
over a parallel run of more than 50 um, and the ring's TopMetal2 sides run
1,560 um side by side. ``make check-tm2`` holds the final GDS to that rule,
which sign-off's DRC deck does not report.

.. list-table:: Pads
   :header-rows: 1
   :widths: 12 50 20 18

   * - side
     - signals
     - supply pads
     - row used
   * - west
     - ing_clk (middle), ing_valid, ing_sof, ing_data[15:0], ing_xoff
     - 2 VDD, 2 VSS, IOVDD, IOVSS
     - 26 pads, 2,080 um
   * - east
     - eg_clk (middle), eg_valid, eg_sos, eg_data[15:0]
     - 2 VDD, 2 VSS, IOVDD, IOVSS
     - 25 pads, 2,000 um
   * - north
     - spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq_n, tck, tms, tdi,
       trst_n, tdo
     - VDD, VSS, IOVDD, IOVSS
     - 14 pads, 1,120 um
   * - south
     - clk_core, rst_n, test_mode, scan_en
     - VDD, VSS, IOVDD, IOVSS
     - 8 pads, 640 um

Every pad is 80 um wide and 180 um deep. A pad beside the keep-out would have to
route through it, so the east and north pads stay clear of it. The east row
from the south-east corner to the keep-out's south edge is 2,190 um, which
holds the 2,000 um of egress pads. The north row is 1,630 um between the corner
cells. Its ten signal pads (800 um) take the west half (815 um), and the four
supply pads follow east of them, with an I/O filler between supply pads that
would abut. The 14 pads take 1,120 um plus fillers, and 1,290 um of the row
lies west of the keep-out, so about 170 um remain for the fillers.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

The ingress carries 16 bits at 100 MHz, 200 MB/s, or 25 M words of 64 bits a
second. At 102.4 MHz that is one word every 102.4 / 25 = 4.096 core cycles, so
the enqueue writes each bank at most once every 16.4 cycles with long frames.

The egress carries 16 bits at 51.2 MHz, 102.4 MB/s, which is one byte per core
cycle and one word every 8 cycles, one per bank every 32.

Port loads
~~~~~~~~~~

A bank sees at most one write every 16.4 cycles and one read every 32 with long
frames. Short frames load bank 0 most: 6-byte frames (five beats, a frame every
5.12 cycles) write only bank 0, and the fragmenter reads word 0 twice for each
of them, once for the frame length and once for the data, two reads every 6
cycles. That is 0.20 + 0.33 = 0.53 of one port. Reads take the port first, so
the writes wait in the write buffer behind them, and "Writes and commit" gives
the slip that the commit can absorb.

The link RAM and the free list see one access per closed cell from the enqueue,
at most every 5.12 cycles with 6-byte frames, and one per cell passed from the
fragmenter, at most every 6 cycles. Together that is again 0.37 of one port,
plus the occasional abort walk. The head context sees a read and a write per
grant, two accesses per 16 cycles with 16-byte grants.

xoff threshold
~~~~~~~~~~~~~~

ing_xoff rises below 200 unreserved cells. A maximum frame of 2,047 bytes takes
64 cells. When the count falls below the threshold, these can still arrive
unreserved: the frame in progress on the bus (64 cells), a frame that begins
before ing_xoff reaches the pin (64), the one more frame that the host may
begin within its reaction time (64) and the frames waiting in the frame FIFO.
Eight entries hold at most four frames of a tag and one word each, 4 cells.
The sum is 64 + 64 + 64 + 4 = 196 cells, and 200 leaves 4 to spare.

Fill time at full load
~~~~~~~~~~~~~~~~~~~~~~

At full load, 16-byte grants keep the egress busy: one segment every 16 cycles,
6.4 M grants a second of 2 beats each, 12.8% of the ingress beats. The frames
get the other 87.2 M beats a second. A maximum frame is 1,026 beats, so that is
85,000 frames or 174 MB/s, taking 5.44 M cells a second. The egress returns
8 data bytes per 16, 51.2 MB/s or 1.6 M cells a second. The buffer fills by
3.84 M cells a second, so the 760 shared cells above the threshold are gone in
about 0.2 ms (760 / 3.84 M = 198 us) and all 960 in 0.25 ms. The
``test=full_load`` power window must lie inside that first 0.2 ms.

Latency
~~~~~~~

Counted from the grant queue write, the first header beat leaves at the end of
cycle 6 or 7 (see the latency path above), against a limit of 9, so 2 cycles
remain at the worse divider phase. Seen from the bus, the queue write is the
fifth clk_core edge after the ing_clk edge that writes the grant FIFO, so the
header follows the grant's last beat by about 12 to 13 core cycles.

SRAM paths
~~~~~~~~~~

The derated clock-to-output figures leave 1.75 ns (banks), 1.92 ns (link RAM
and free list), 3.99 ns (contexts) and 3.88 ns (grant queue) for the wire and
the capturing register's setup (see Memories). The bank figure allows roughly
1.5 ns after a short wire and setup, and nothing for logic.

TDO
~~~

TDO changes on the falling edge of TCK and the next device samples it on the
rising edge, so its path is half a period. 25 ns less the 20 ns budget (40%
of 50 ns) and 0.3 ns uncertainty leaves 4.7 ns. The falling edge through the
tck pad takes about 0.8 ns, clock to output 0.35 ns and the output pad into
3 pF about 3.0 ns, 4.15 ns in all. That is about 0.55 ns of slack, or about
0.35 ns with the 5% derate, so the TDO register sits beside its pad, clocked
straight from the tck pad, and the rest of the TCK tree may run later
(``[[timing.offset]]``). TDI and TMS, launched by the tester on the falling
edge, have the same 4.7 ns for the input pad and the first register, also at
the pads.

Ingress setup
~~~~~~~~~~~~~

Inputs arrive 4.5 ns after ing_clk at its pin and are captured on the next
rising edge. 10 ns less 4.5 ns and 0.3 ns leaves 5.2 ns. The input pad takes
about 0.9 ns falling at the slow corner, which leaves about 4 ns after the
setup time and derate, with the ing_clk insertion delay on top. Hold at these
registers is the tighter check, because the ing_clk pad and tree add more delay
than a data pad, so the flow's hold repair may add delay on the data inputs.

Egress
~~~~~~

Data launched by eg_clk_div must reach the pins 8.8 ns before the next eg_clk
edge. 19.53 ns less 8.8 ns and 0.3 ns leaves 10.4 ns, and with the data and
clock paths through matched pads only the register's clock to output, the hold
delay cells, the rise and fall mismatch and the derate come off it, so setup
has about 8 ns of slack.

Hold at the fast corner does not come free. Into 8 pF the output pad rises in
about 1.66 ns and falls in about 1.34 ns, so a data bit that falls on the edge
where eg_clk rises reaches its pin 0.33 ns early. Adding 0.05 ns uncertainty
and 5% derate on the two pad paths (about 0.15 ns) gives about 0.53 ns, so each
egress data bit gets about 0.6 ns more delay than eg_clk, put in as delay cells
by the flow's script.

Die and core
~~~~~~~~~~~~

This is an estimate, which the trial synthesis replaces.

The macros cover 4 x 784.5 x 336.5 um (banks) + 2 x 236.8 x 336.5 um (link
RAM and free list) + 2 x 784.5 x 64.4 um (contexts) + 702.8 x 137.0 um (grant
queue) = 1.41 mm2. With about 0.55 mm2 of standard cells, 53% utilization needs
(1.41 + 0.55) / 0.53 = 3.70 mm2, plus 0.09 mm2 for the keep-out. The macro
column is 1,948 um of macros and eight channels of 60 um, 2,428 um, which
sets the core height at about 2.45 mm and the width at 3.79 / 2.45 = 1.55 mm.
Each side adds 140 um for the seal ring and bond pads, 180 um of I/O cells and
40 um for the core ring, 360 um in all, so the die is about 2.27 by 3.17 mm,
1.40 times as tall as wide.

Models
------

The concurrent enqueue and dequeue on shared linked lists is the block's main
hazard, so two small Murphi models check the protocol, each at the smallest
size at which requests collide. ``make model`` runs them, outside CI. Each
model's description, kept with the model, states what it leaves out.

- The message model covers the enqueue, the fragmenter and the free list at
  the level of messages. It checks cell ownership (no cell is held by two
  owners, and none is lost), per-flow order of the bytes sent, aborted frames
  returning their cells, and the absence of deadlock under a full buffer. A
  message that a state does not expect is an error.
- The pipeline model follows the fragmenter cycle by cycle, with the context
  read, the update register and its bypass, the chain walk and only the stalls
  that this specification states. It checks that back-to-back grants on one
  flow continue where the previous segment ended and that the walk's end state
  arrives in time.

Both models finish without an error in under five minutes (message model
5.3 million states in 119 s, pipeline model 11.2 million states in 105 s, on
15 threads). To stay under five minutes they run at four cells, a grant queue
of one and frames of one or three units, and the pipeline model does not
check deadlock, because its inputs are always enabled and the liveness proof
did not finish in time. The model descriptions list everything else they
leave out.

Four counterexamples were found while the models were written, and each is
kept as a fault variant that ``make model`` must still catch:

- A cell freed when the walk leaves it loses data whose read is still queued.
  A cell is freed only after its last needed word has been read.
- A cell freed when its last read returns, before the walk has read its link,
  breaks the chain. In the RTL the walk requests a cell's link before it hands
  the cell's last span to the reader, the reader's bank read takes four cycles
  against the link read's three, and pushes are held while a link request
  waits for its ack, so the link is always read first.
- One update register as bypass is not enough when grants for two flows
  overlap in cycles 2 and 3, and no fixed number of bypass registers is enough
  when a grant can wait behind a walk. The RTL keeps one grant in cycles 1 to 3
  (see Context update and bypass).

The bench cases for these are test=full_load and test=xoff (cells reused soon
after they are freed, with a nearly empty free list) and test=chains
(back-to-back grants on one flow and on several flows across cell and frame
boundaries).
