Fourteenth back-end pass
========================

This pass mends four datapath defects that lose or break traffic on legal
input or leave a path untimed, and lays the chip out again from a clean
checkout (run rc7, ``make signoff`` from a clean clone of commit 1a27636 on
8 threads). Flow scripts, outline, pads and limits are those of the
thirteenth pass. The testbench has four new runs, one for each defect, and
each of them failed on the RTL before its mend (commit 59700ed).

Defects and mends
-----------------

Grant stuck on its stamp (``rtl/skagit_enqueue.sv``). A grant went to the
fragmenter only when its stamp equalled the enqueue's resolved-frame count.
When the frame after the grant was resolved (dropped at its header, cut
before its length beat, aborted, or dropped for LEN) while the frame before
it waited for its commit, the count stepped from k to k + 2 in the cycle of
the commit, and a grant stamped k + 1 waited for the 8-bit count to wrap. The
grant now goes once the count has reached its stamp or passed it by less
than 128. Run ``grant_turn`` (frames on recycled cells, so that the free
list's refill stalls the first frame's last word): on 59700ed ``BENCH FAIL
... grant_turn L 289, third frame RESOLVE_OFF: 0 of 2 segments within 200
cycles of the last message``; now it passes every case.

Idle beat inside a segment (``rtl/skagit_frag.sv``, ``rtl/skagit_aligner.sv``).
A segment whose head is on a cell's last byte with two bytes of its frame
left reaches the next frame's length read only after two hops, and that
frame's byte 5 came one cycle late for the eighth beat at the earlier
eg_clk phase, so eg_valid fell for one beat inside the segment. The
fragmenter now flags such a segment in cycle 4, and the aligner holds its
first header beat for one egress beat, which starts it on the eighth edge
(within the nine-cycle limit) and sends its beats back to back. Run
``segment_gap``: on 59700ed ``segment_gap: G 19, header after 6 cycles: 1
idle beats inside the segment`` and every G at the earlier phase; now 0 idle
beats, headers at most 8 cycles after the queue write. ``chains`` ends with
a short form of it, so sign-off's bench and mutants see it.

Frame FIFO overflow with 6-byte frames (``rtl/skagit_enqueue.sv``,
``rtl/skagit_banks.sv``). A commit waited until the last bank write had
reached the macro and one cycle more, and the next frame's last word waited
for the commit. The fragmenter reads bank 0 twice for each 6-byte frame and
takes the port first, so each read slipped the next frame. The commit now
fires once the write has left the write buffer, and the frame waiting for
its commit has its own registers, so the next frame's last word can be
stored in the cycle of the commit. Run ``short_frames`` (300 line-rate
6-byte frames while a segment reads 300 of them): on 59700ed ``frame FIFO
overflow`` about 3 us into the segment (with assertions ignored, 5.907 core
cycles a frame and 40 frames lost); now 5.117 cycles a frame, the bus's own
rate, and all 600 frames counted.

INGRESS_RESET clear in mid-cycle (``rtl/skagit_clkrst.sv``,
``rtl/skagit_ingress.sv``). The hold register cleared the FIFO read side
through u_fifo_rst's asynchronous reset, on paths through clear arcs into
the enqueue, bank and free-list registers that no timing check covered.
u_fifo_rst is gone: the read side resets with core_rst_n and is cleared at a
clk_core edge by the hold, and the enqueue ignores the head and the grant
FIFO from the cycle in which the hold rises, as before. Run
``ingress_reset_clear`` (four holds with frames and grants in flight, and a
monitor of the read side at every edge): on 59700ed ``frame_read_bin 11 to
0 across one clk_core edge with ingress_hold 1 after it``; now it passes.
The hold still resets the ingress domain through u_ing_rst, a reset crossing
into ing_clk whose registers reach clk_core only through the pointer
synchronisers, and no clk_core register is cleared by it asynchronously.

Runs
----

All on this machine, 8 threads.

* t1: the first three mends (commit 93a6caa) through the flow of 59700ed,
  stopped by hand in detailed routing once the final run started. Global
  route after repair read setup -0.165 ns on tdo alone and hold +0.012 ns.
* rc6: ``make signoff`` from a clean clone of e2b702d (all four mends),
  stopped by hand in the route stage. The mends add 595 um2 of synthesized
  cells (508,545 against 507,950 um2), and the floorplan derived a die of
  2250 x 3150 um, 7,087,500 um2, over the die area limit of 7,082,101 um2.
  The floorplan now keeps the outline frozen with the RTL (2249 x 3149 um)
  while the derived width is within 1% of it, so the core is rc5's and the
  starting utilization 53.15% (``make check-floorplan`` allows 53% plus or
  minus 2 points).
* rc7: ``make signoff`` from a clean clone of 1a27636. Every stage to the
  sealed, filled GDS, then the sign-off run with ``--record``. The own
  checks were run on its build beside the sign-off run, in the order of
  ``make signoff``, on 4 threads, and the clock report with them. CI ran
  at the same time, so the stage times are longer than rc5's: route 64 min,
  finishing 26 min.

Results of rc7
--------------

.. list-table:: rc7 against rc5 (the last clean run of the frozen RTL)
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - rc5
     - rc7
   * - synthesized cells (synthesis report)
     - 28,375
     - 28,517
   * - die, starting utilization
     - 2249 x 3149 um, 53.0%
     - 2249 x 3149 um, 53.15%
   * - global route after repair, setup and hold (flow)
     - n/a
     - -0.275 and -0.155 ns
   * - route stage end, setup (flow extraction)
     - -0.246 ns
     - -0.090 ns, tdo alone
   * - overflow, router and antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - register setup, slow (sign-off)
     - -0.640 ns, 265 endpoints
     - +0.015 ns
   * - hold, func and bist, fast (sign-off)
     - met
     - +0.043 ns
   * - hold, scan (sign-off)
     - +0.054 ns
     - -1.012 ns slow (550 endpoints), -0.503 ns fast (1,448)
   * - tdo output setup, slow (sign-off)
     - -0.094 ns
     - -0.094 ns
   * - clock pin slew (sign-off)
     - met
     - 165 ps at one pin, typical corner
   * - scan-mode port skew of the divider (sign-off)
     - 1.660 ns, failed
     - met
   * - clk_core skew at the registers, func, slow (``make clock-report``)
     - 1.166 ns
     - 1.311 ns
   * - standard-cell area after routing (``make area-report``)
     - 776,543 um2
     - 782,416 um2
   * - hold cells (``make hold-cells``), of them chains on scan shift paths
     - 744, 61
     - 942, 103
   * - full-load power, idle, quarter load (``make power-ratio``, estimates)
     - 12.247 mW, 12.6%, 38.2%
     - 12.386 mW, 12.2%, 38.1%
   * - clock-gate coverage (``make gate-coverage``)
     - n/a
     - 97.50% of 6,153 flops
   * - keep-out (``make check-keepout``)
     - failed (15 NWell and pSD shapes)
     - passes (1,208 top-metal shapes)
   * - static IR drop (sign-off)
     - n/a
     - 0.10% VDD, 0.08% VSS

Every own check of ``make signoff`` passed on rc7's build: scan shift on
the four chains (1511, 1510, 1510 and 1510 flops) and its cut chain, the
chain, reorder and scan-enable checks' bad inputs, the final and floorplan
checks, the four-state checks on the RTL and the final netlist, the power
ratios, clock-gate coverage, the keep-out, the BIST log (all nine memories
PASS, bank 2 alone FAIL with its stuck bit), ``make bench`` (16 runs) and
its monitors' bad input, the fragmenter's unit bench, the hold-cell and area
reports, each with its bad input.

Sign-off verdict of rc7
-----------------------

``signoff run --record`` on rc7's build gave **SIGNOFF FAIL**: 26 checks pass, DRC (3 of 3 items) and LVS (27 of 27)
among them, and slack and clocks fail. The record figures of
``runs/signoff.csv`` are rc7's.
The lines of the two failed checks:

.. code-block:: text

   FAIL  slack        57 of 63 items passed
     fail hold/scan/slow_1p08V_125C: -1.0124 ns (at least 0), scan_en to
       u_ingress.grant_mem[42]$_DFF_P_/SCE; 550 of 19396 endpoints miss
     fail hold/scan/typ_1p20V_25C: -0.71519 ns, 943 of 19396 endpoints miss
     fail hold/scan/fast_1p32V_m40C: -0.50295 ns, 1448 of 19396 endpoints miss
     fail output_setup/func/slow_1p08V_125C: -0.094239 ns, core_tdo to tdo;
       1 of 22 endpoints miss [open: the pending row]
     (the same for output_setup/scan and output_setup/bist at the slow corner)
   FAIL  clocks       27 of 30 items passed
     fail slew/func/typ_1p20V_25C: 165.01 ps (at most 150),
       u_frag.backlog[967]$_DFF_PN0_/CLK; 1 of 6153 pins over
     (the same for slew/scan and slew/bist at the typical corner)

The failing endpoints of the output setup items at the slow corner, which
the pending row covers: tdo alone, -0.094 ns, in func, scan and bist (1 of
22 output endpoints each). The five worst scan hold paths at the slow and
the fast corner all start at scan_en and end on SCE pins of
u_ingress.grant_mem, u_ingress.frame_data and u_ingress.g_frame_sync's
write pointer registers; the report gives only the worst paths, so the
other endpoints are counted, not named.

After the run, both misses went into ``signoff/pending`` with these
figures. The scan row's key, ``hold/scan/*``, covers every hold endpoint in
scan mode at every corner, and the clocks row, ``slew/*/typ_1p20V_25C``,
every clock pin at the typical corner, so each is wider than its miss and
each run record must list what fails under it.

``signoff run --only slack,clocks`` on rc7's build with the two rows in
place read both checks OPEN (slack 57 of 63 items, clocks 27 of 30), so
the rows match their items.

Scan-mode hold on scan_en
~~~~~~~~~~~~~~~~~~~~~~~~~

Every failing hold endpoint in scan mode runs from scan_en to the SCE pin
of an ingress register (grant_mem, frame_data and the write pointers among
the worst). In scan mode these registers take clk_core through the
test-mode mux from a leaf of the core's west tree and then the ingress
tree, so their clock comes late (6.01 ns at the slow corner for
u_ingress.grant_mem[42], against about 4.4 ns for the core's registers),
and scan_en must reach them later still. The scan hold stage buys that
delay, and on its own database the path met with 1.28 ns to spare:

.. code-block:: text

   scan hold stage (placement parasitics), slow:
     1.38    3.34 ^ hold29914/X (sg13g2_dlygate4sd3_1)
     1.11    4.44 ^ fanout28576/X (sg13g2_buf_1)
     0.90    5.34 ^ fanout28232/X (sg13g2_buf_1)
     ...     6.37 ^ u_ingress.grant_mem[42]$_DFF_P_/SCE      1.28 slack (MET)
   sign-off on the final database, scan, slow:
     0.23    2.18 ^ hold29914/X (sg13g2_buf_4)
     0.18    2.36 ^ wire30910/X (sg13g2_buf_8)
     0.18    2.54 ^ wire31158/X (sg13g2_buf_8)
     0.58    3.12 ^ fanout28576/X (sg13g2_buf_2)
     ...     4.73 ^ u_ingress.grant_mem[42]$_DFF_P_/SCE     -1.01 slack (VIOLATED)

The route stage's electrical repairs at global route took out 1.6 ns. The
delay cell hold29914 drove the whole scan_en tree of the ingress side and
broke the slew limit there; with delay cells barred from those repairs it
became a sg13g2_buf_4, wire buffers went in behind it, and the fanout
buffers were sized up. The route stage repairs hold in the functional
mode only, where these registers take ing_clk and scan_en's paths to them
are a crossing without a hold check, so nothing put the delay back. Runs
rc5 and dw, with the same flow, met scan hold (+0.054 and +0.015 ns), so the
miss depends on where the repairs fall. The next change is a scan-mode hold
repair in the route stage's ECO round on the extracted wires, and keeping
the scan hold stage's delay cells out of the electrical repairs.

Clock slew at the typical corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One clock pin, u_frag.backlog[967]/CLK, reads 165 ps of slew at the typical
corner against 150 ps, in all three modes; the slow and fast corners pass.
Its leaf was not looked at further in this pass.

Not run
-------

No release run, ``make handoff`` or ``make power-report`` was made on rc7,
since it does not pass sign-off, so the hand-off views and power tables of
the README stay release 1.0's. No ECO was tried on rc7's database.
