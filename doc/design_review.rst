Skagit-QM design review
=======================

The plan was reviewed before any design work, by working concrete cases through
it step by step and recomputing its budgets. Only faults that a failing case
shows were recorded. Each one led to a change in the plan, listed here with the
bench run or sign-off run that covers it and what that run shows now. Bench
runs are those of sign-off's bench check on the RTL, where every run passes.
Timing and layout checks wait for the routed database.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Frames and grants shared one FIFO and one ing_xoff. At full load the
       buffer fills in about 0.2 ms, the enqueue stops inside a frame for lack
       of cells, ing_xoff rises, and the grants that would free cells sit
       behind that frame. With fewer than about a dozen grants already queued,
       nothing is freed again and the chip deadlocks.
     - Frames and grants get their own FIFOs and ing_xoff throttles frames
       only. A frame reserves all its cells when it is admitted, and one that
       arrives without room is dropped whole and counted. ing_xoff rises below
       200 unreserved cells. Grants are always taken, and one that finds the
       grant queue full is dropped, counted and raises irq_n.
     - test=xoff, passes at RTL
   * - R2
     - high
     - The context update came from the context alone. Flow 3 holds two
       70-byte frames and gets 16-byte grants. Grant 9 ends the first frame
       and starts the second, whose length and head cell are known only after
       a link hop and a read of its first word, so the state written and
       bypassed to grant 10 is wrong.
     - Offset and bytes left update in one cycle while the segment stays in
       its cell and frame. Otherwise the chain walk supplies the new head cell
       and frame length, and the next grant on that flow waits for the walk's
       end state and takes it through the same bypass.
     - test=chains, passes at RTL; the pipeline model finds no error
   * - R3
     - high
     - Nothing gave the fragmenter a flow's first cell. After reset the first
       frame on flow 4 lands in cell 0, the enqueue records its tail, and the
       fragmenter's invalid head context has no cell to start from.
     - After reset flow f owns cell f as head and tail, and the allocation
       counter starts at NUM_FLOWS. An invalid context reads as cell f, offset
       0 and bytes left 0.
     - test=chains, passes at RTL
   * - R4
     - high
     - TDO at 40% of TCK into 8 pF. Half a period less the budget and
       uncertainty leaves 4.7 ns, but the tck pad (0.8 ns), clock to output
       (0.35 ns) and the output pad into 8 pF (3.9 ns) fail by about 0.5 ns
       once derated.
     - TDO is specified into 3 pF, the next device of a JTAG chain, so the pad
       takes about 3.0 ns. The TDO register sits at its pad, clocked straight
       from the tck pad, and is listed under ``[[timing.offset]]``.
     - sign-off timing in func, scan and bist. On run full-4 (record
       "Seventh back-end pass"), the frozen RTL through the whole flow and
       sign-off from a clean checkout, tdo misses its output setup by
       0.126 ns at the slow corner in every mode, as on route-s and full-3
       (0.126 ns) and full-1 (0.125 ns): the tck pad takes 0.86 ns and the
       tdo pad 3.25 ns into 3 pF, more than the plan's estimates. Three
       attempts are recorded; the miss is listed in signoff/pending.
   * - R5
     - medium
     - The latency was counted from the prefetch register, which an
       uncontended grant reaches three or four cycles after its queue write
       because the two-port SRAM has no same-address bypass. From the queue
       the header took 9 or 10 cycles.
     - The limit counts from the grant queue write, and a grant that meets an
       empty queue and an empty prefetch register is loaded into the prefetch
       register at the same edge. The first header beat leaves at cycle 6, or
       7 at the other divider phase.
     - test=latency, passes at RTL with 7 cycles; tests/latency sees the
       write at the fifth edge and 6 or 7 cycles
   * - R6
     - medium
     - ing_xoff came from clk_core, which left reset before the ingress domain.
       With ing_clk stopped at reset release, ing_xoff fell, the host sent on
       the first ing_clk edge, and the first beats were lost while the ingress
       reset synchroniser released. Clearing CONTROL.INGRESS_RESET did the
       same.
     - ing_xoff stays high until the core has seen the ingress domain out of
       reset, through a synchroniser.
     - test=resets, passes at RTL
   * - R7
     - medium
     - A frame cut off by the ingress reset just before its last word had
       already taken up to 63 cells. Only the fragmenter returned cells, and it
       never reaches an uncommitted frame, so some 15 to 20 such resets use up
       the shared cells.
     - The enqueue walks an aborted frame's cells and returns them through the
       free list's arbitrated push port.
     - test=resets, and test=errors for 40 aborts at the last word, both
       pass at RTL
   * - R8
     - medium
     - A March run leaves the memories at zero while the free list pointers,
       allocation counter and valid bits keep their counts, so every later
       allocation returns cell 0. The TDR start bit also survived rst_n, so
       the controllers began a new run right after a functional reset.
     - A run is allowed only while the datapath is disabled and drained, and
       the datapath restarts empty. A run begins only on a rising edge of
       START as seen in the core (case 4 below).
     - test=bist, passes at RTL
   * - R9
     - medium
     - The scan SDC defined only clk_core, which left the TAP registers
       unclocked and tdi, tms and tdo without delays, so the constraint checks
       fail in scan mode.
     - tck is defined at 50 ns in scan mode too, with the TAP budgets and the
       crossing bounds.
     - sign-off timing in scan. On run full-4 the scan SDC passes the sdc,
       constrained, exceptions and crossings checks, tck is clocked, and tdi,
       tms and tdo are timed; scan hold is met (+0.090 ns at the fast corner,
       against -0.036 ns on route-s and full-3 and -1.216 ns on full-1 at
       the chains' first flops), and scan setup everywhere but at the tdo
       output.
   * - R10
     - low
     - Egress hold at the fast corner. The output pad falls 0.33 ns faster
       than it rises into 8 pF, so a data bit that falls as eg_clk rises
       arrives early at its pin, and hold misses by about 0.3 ns.
     - Each egress data bit gets about 0.6 ns more delay than eg_clk, as delay
       cells placed by the flow's script. Setup keeps about 8 ns of slack.
     - sign-off timing in func and bist, fast corner. On run full-4 every
       egress output meets hold (+0.225 ns at the fast corner) and setup at
       every corner with the delay cells, and of the outputs only tdo misses
       setup; the run is not signed off as a whole.
   * - R11
     - low
     - The 14 north pads (1,120 um) do not fit in the west half of the
       1,630 um north row.
     - The ten signal pads take the west half, and the four supply pads follow
       east of them, all west of the keep-out, with fillers between abutting
       supply pads.
     - floorplan check, passes on the placed database

The review found these sound: 73 pads with six VDD and six VSS core pads,
1.41 mm2 of macros and the die and core size from 53% utilization, the macro
column of 2,428 um in a 2,450 um core, every SRAM signal pin on the bottom edge
in Metal2, the bank read path (7.35 ns into a register at its pins), one word
every 4.096 cycles at line rate and one every 8 on the egress, the port loads,
the first-frame pointer rule, about 4 ns of ingress and 8 ns of egress setup
slack, and the 1.6% IR limit at full-load power.

Second reading
--------------

A second reading of the revised plan found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 55 22 18

   * - case
     - failing case
     - outcome
     - covered by
   * - 1
     - The chain walk freed the cells it passed. It runs about ten times
       faster than the egress, so on a long segment a cell could go back to
       the free list, and be written by a new frame, before the egress had
       read its data.
     - Fixed: a cell is freed only after its last data word has been read
       for the egress.
     - test=xoff, test=full_load, pass at RTL; a fault variant of the
       message model shows the old rule losing data
   * - 2
     - Frames and grants travel in separate FIFOs, so a grant sent right
       after a frame for the same flow could reach the fragmenter before that
       frame was committed, and send fill instead of the frame.
     - Fixed: each grant carries the count of frames begun before it, and
       waits until that many have been resolved.
     - test=order, passes at RTL
   * - 3
     - The PHY could not tell where a short or odd-length segment ends.
     - Settled: every segment is exactly G bytes including the 8-byte header,
       with 0x00 fill after the backlog and DATA_BYTES in the header. An odd
       G pads the last beat.
     - test=errors, passes at RTL
   * - 4
     - With START sent through a toggle synchroniser, trst_n after a memory
       test cleared the start bit, which the core saw as a toggle and started
       another run.
     - Fixed: START is a level, and a run begins only on its synchronised
       rising edge. The core-side synchroniser and edge register reset to 1.
     - test=bist, passes at RTL
   * - 5
     - Grants sent while the ingress domain was still in reset were lost
       without any sign to the host.
     - Settled: STATUS.INGRESS_READY, and after a reset the host sends no
       message until ing_xoff has been low or INGRESS_READY reads 1.
     - test=order, test=resets, pass at RTL

Coarse clock gates
------------------

The power check on the final netlist of run route-b read 23.5% at idle, since
the clock trunk ran to 111 gates and 41 other sinks. The change that put every
unit's registers and every SRAM wrapper behind coarse gates was reviewed in
the same way before its layout run: for each register moved onto a gate, the
cycles in which the old RTL gives it a new value were worked through against
the gate's enable, and a lockstep simulation ran the old and new RTL side by
side (the project's twelve bench runs with seven seeds, and eight 3 ms runs
with random SPI transfers, register writes, March starts, cut and bad frames
and invalid grants), comparing the outputs and about 110 internal registers
on every cycle. No register differed after reset.

.. list-table::
   :header-rows: 1
   :widths: 5 8 42 27 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - unknown
     - The wrappers' gate gave a macro no clock edge in the cycles around a
       change of BIST_EN, which the datasheet's switching sequence has with
       both enables low. The kit's model treats BIST_EN as a plain select,
       so no simulation can show a loss, but a macro that samples BIST_EN on
       an edge would lose the first March write.
     - The wrapper's gate also opens in the cycle after each BIST_EN change
       (commit 2ef5dd0).
     - test=bist, passes at RTL
   * - G2
     - power only
     - The fragmenter's backlog read select and the SPI's backlog register
       stay on clk, with two fine gates on the trunk.
     - None. Each gate opens only for a new value, and the specification
       names them.
     - power check
   * - G3
     - none
     - The specification's gating table left out most of the SPI gate's
       enable terms.
     - The table lists them.
     - n/a

Closure
-------

The first full sign-off (run full-4) left sign-off classes open that the
flow, not the plan, had caused. Each was taken to where it arose.

.. list-table::
   :header-rows: 1
   :widths: 5 8 42 27 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - medium
     - The plan registers every SRAM output at its pin, but the placer drew
       capture registers hundreds of microns towards their loads. On full-4
       18 outputs drove up to 101.9 fF against 64 fF.
     - The channel relief stage packs each capture register into the band
       at its pin and holds it while the rest is placed (commit 65c38fe).
     - run v1: no SRAM output over its limit
   * - C2
     - medium
     - beat_sof and beat_valid had two clock stages fewer than beat_data,
       0.594 ns of ingress port skew against 0.5 ns on full-4.
     - The port registers form one group at the west edge and get one
       hand-built clock structure (commit 65c38fe).
     - run v1: the clocks check passes every item
   * - C3
     - medium
     - Idle power was 15.05% of full load on full-4, most of it the ungated
       clock trunk of sg13g2_buf_16 buffers.
     - Ungated tree buffers are sized to their load in the clock tree stage
       (commit 65c38fe). The trunk still takes 1.76 of 2.07 mW at idle.
     - run v1: idle 14.2%, quarter load 39.1% (estimates)
   * - C4
     - low
     - The kit's fill and the flow's own fill went into the keep-out on
       seven layers below TopMetal1.
     - The finishing stage removes and keeps fill out of it (commit
       880b721), and takes out the fill cells within 1 um of it, whose
       NWell and pSD reached 0.24 um inside (commit e07ea70).
     - run v1: ``make check-keepout`` failed on 2 layers; runs e2 and r1
       pass it (records "Tenth back-end pass" and "Release 1.0")
   * - C5
     - medium
     - The hold and route stages cut the scan inputs' paths to the chain
       heads as a crossing, but the heads are ingress registers on ing_clk,
       timed in func and bist. Hold repair for the ingress data bits put
       8 hold cells ahead of the split, the scan hold stage 4 head delays
       after it: -1.767 ns of functional setup on v1.
     - The paths stay timed in every flow session; the scan hold stage's
       head target falls from 1.0 to 0.3 ns; the route stage's ECO edits
       move a head's branch along the shared chain if the extraction still
       shows a miss (commit e07ea70).
     - runs e2 and r1, records "Tenth back-end pass" and "Release 1.0"
   * - C6
     - medium
     - rst_n reaches the flops through the reset bypass in scan mode, and
       no flow session timed its removal there: -0.299 ns at 47 pins at the
       fast corner on v1.
     - The route stage's ECO edits time it with test_mode at 1 on the
       extraction and put delay cells ahead of the bypass mux's test input
       (commit e07ea70).
     - runs e2 and r1, records "Tenth back-end pass" and "Release 1.0"
   * - C7
     - low
     - The route stage repaired hold with 0.2 ns of margin at both corners
       on global-route wires and bought 4,587 hold cells on v1, most on
       scan shift paths that met hold without them.
     - 0.05 ns at global route and the last hold repair on the extraction,
       in the route stage's ECO edits (commit e07ea70).
     - runs e2 and r1, records "Tenth back-end pass" and "Release 1.0"
   * - C8
     - low
     - The tree stage's far-sink twins came after its fanout twins, and
       left three clock buffers with 9 or 10 sinks on v1.
     - Fanout twins again after the far-sink twins, in rounds (commit
       e07ea70).
     - runs e2 and r1, records "Tenth back-end pass" and "Release 1.0"
