Release 1.0
===========

Release 1.0 is the design, flow and sign-off configuration of commit
d25c1c1, built from a clean checkout into an empty build folder. Its run
is named r1. The verdicts below are as they came. The design is not
signed off: the TDO output misses its setup budget at the slow corner, and
that one row stays in ``signoff/pending``.

How it was run
--------------

* ``git clone`` of commit d25c1c1, ``build/`` empty, ``make signoff
  THREADS=8``: every flow stage from synthesis to the sealed and filled GDS,
  then ``signoff run signoff/skagit_chip.toml -j 8 --record``, then each
  of the project's own checks and its bad input.
* On the same build, while the own checks ran: ``signoff run
  signoff/skagit_chip.toml --release -j 6 --out build/signoff/release``,
  ``make handoff``, ``make power-report`` and ``make clock-report``.
  ``make bist-log`` ran inside ``make signoff``.

Stage times on 8 threads (the machine also ran other jobs for part of the
time): synthesis 36 s, floorplan and power grid 23 s, placement 3 min 40 s,
spreading 4 min 23 s, scan insertion 21 s, clock tree 7 min 20 s, hold
1 min 9 s, scan hold 1 min 24 s, route 67 min 39 s (its ECO edits and
their reroute included), finishing 28 min 44 s: 1 h 56 min in all. The
sign-off run took 80 minutes (DRC 4,815 s, the longest check), and the own
checks 28 minutes: ``make signoff`` took 3 h 44 min and ended with
"make signoff: every step passed".

Each stage's report equals run e2's (the flow of commit e07ea70, which
d25c1c1 carries unchanged): the hold stage's 1,261 hold cells, the route
stage's ``route.rpt``, and the final layout picture, which is
byte-for-byte the same file. Runs at a fixed thread count repeat exactly,
and here the stages before the clock tree were built afresh.

Verdicts
--------

``make signoff``'s sign-off run (``build/signoff/full``)::

  SIGNOFF OPEN skagit_chip (not signed off): 28 passed; open: slack;
  not applicable: frozen, rebuilt, levels, faults, record

The record check has nothing to compare on a recording run; it wrote
``runs/signoff.csv`` from this run's figures.

The release run (``build/signoff/release``)::

  SIGNOFF FAIL skagit_chip (not signed off): 29 passed; failed: slack;
  not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the pending TDO row fails there.
The release run took 69 minutes with 6 jobs (DRC 4,151 s) and exited with
status 1.
The record check passes in the release run (18 of 18 items) against the
figures that the first run had just recorded.

Passed in both: lock, design, size, structure, bench (17 of 17),
crossings (16 of 16), equiv, placement, coverage (lines 99.2%, branches
98.8%), antenna, grid, parasitics, electrical (28 of 28), corners,
exceptions, constrained, clocks (30 of 30), sdc (34 of 34), gatesim
(24 of 24), macros, routing (0 violations, 0 open nets), power, ir, mutants
(90% and 90% in control logic), rtl, lvs (27 of 27, with the SRAMs and pad
cells as black boxes), drc (863 KLayout rules and density, 0 markers) and
goals (4 of 4).

Slack, the one open check: 60 of 63 items pass. The three misses are the
tdo output setup at the slow corner, one in each mode, -0.126 ns:

=====================================  ==========  ==========================================================
item                                   slack       path
=====================================  ==========  ==========================================================
output setup, tdo, slow, every mode    -0.126 ns   core_tdo/Q to tdo (tck pad, clock to output, tdo pad)
output setup, tdo, typical             +1.788 ns   the same
output setup, tdo, fast                +2.710 ns   the same
setup, registers, slow                 +0.310 ns   u_frag.commit_read_flow[1] to u_frag.backlog[63]
hold, func and bist, slow              +0.125 ns   u_banks.bank_din_q[102] to u_bank1's A_DIN[38]
hold, func and bist, fast              +0.060 ns   u_spi.address_ready to u_spi.read_shift[0]
hold, scan, slow                       +0.220 ns   u_aligner.word_start[0] to u_bank1.bist_en_q/SCD
hold, scan, fast                       +0.044 ns   scan_en to u_enqueue.ctx_dout[31]/SCE
removal, func, fast                    +0.102 ns   u_clkrst.u_fifo_rst.stage2 to frame_valid/RESET_B
removal, scan, fast                    +0.265 ns   rst_n to u_clkrst.u_core_rst.stage1/RESET_B
=====================================  ==========  ==========================================================

Figures
-------

From the recording run's report:

=====================================  ==========================================
figure                                 value
=====================================  ==========================================
die                                    2249 x 3149 um, 7,082,101 um2
core                                   1528.8 x 2422.98 um, utilization 60.4%
synthesized cells                      28,428 (25,649 logic cells)
registers                              6,137
placed cells, with physical ones       41,899
cell area                              825,069 um2 (1,849 hold cells)
wire length                            4,247,156 um, 324,710 vias
power, test=full_load, typical         35.38 mW (pads 21.14, clock 7.86)
static IR drop                         0.163% on VDD, 0.147% on VSS
clock pin slew, worst, typical         95 ps
ing_clk port skew, slow                0.267 ns (limit 0.5)
timed endpoints                        52,739; 17 exceptions over 1,640
=====================================  ==========================================

Own checks
----------

Every own check of ``make signoff`` passed on r1's final database,
netlist and GDS, and each check's bad input failed as it must:

* ``make scan-shift``: shift through all four chains (1507, 1506, 1506,
  1506 flops) on the final netlist passes; with a cut chain it fails;
  the floorplan check fails on a cut chain, a stray scan enable and a bad
  floorplan.
* ``make xcheck`` and ``make xcheck-netlist``: the 8 control outputs are
  known after reset in Icarus on the RTL and on the final netlist; both
  fail without a reset.
* ``make power-ratio`` (estimates, typical corner, final netlist and
  SPEF): full load 14.532 mW, quarter load 5.698 mW (39.2%), idle
  2.124 mW (14.6%); both limits met, neither aim (38% and 14%). It fails
  with the idle and full-load activities swapped.
* ``make gate-coverage``: 97.46% of 6,137 flops behind a clock gate; it
  fails on a bad netlist.
* ``make check-keepout``: nothing below TopMetal1 in the keep-out (1,208
  shapes on the five top-metal layers); it fails on a bad layout.
* ``make bist-log``: the final netlist runs all four BIST groups together
  through the TAP and the IJTAG network (Icarus, zero delay, 112 s for both
  runs). The fault-free run reads PASS for all nine memories; the run with
  u_banks.u_bank2 word 37 bit 5 stuck at 0 reads FAIL for bank 2 alone. It
  fails with the fault in the fault-free run.
* ``make bench-bad``, ``make unit-frag`` and ``make unit-frag-bad``: the
  bench monitors fail on their faulty copies; the fragmenter's unit bench
  passes and fails without the free-list push held back.

From ``build/handoff/bist_log.txt`` (commit d25c1c1)::

  BIST STATUS 0x000f after START
  BIST group 0 DONE read 103.3 us after START (1024 words, a run takes 100.0 us)
  BIST group 0 memory 0 bank 0       FAIL bit 0  PASS
  BIST group 0 memory 1 bank 1       FAIL bit 0  PASS
  BIST group 0 memory 2 bank 2       FAIL bit 0  PASS
  BIST group 0 memory 3 bank 3       FAIL bit 0  PASS
  BIST group 1 DONE read 103.3 us after START (1024 words, a run takes 100.0 us)
  BIST group 1 memory 0 link RAM     FAIL bit 0  PASS
  BIST group 1 memory 1 free list    FAIL bit 0  PASS
  BIST group 2 DONE read 15.2 us after START (64 words, a run takes 6.2 us)
  BIST group 2 memory 0 head context FAIL bit 0  PASS
  BIST group 2 memory 1 tail context FAIL bit 0  PASS
  BIST group 3 DONE read 27.8 us after START (256 words, a run takes 25.0 us)
  BIST group 3 memory 0 grant queue  FAIL bit 0  PASS
  BIST 0 of 9 memories FAIL, 0 bench errors, 105.9 us from START
  result: as expected

From ``build/handoff/bist_log_fault.txt`` (commit d25c1c1)::

  BIST fault: u_banks.u_bank2 word 37 bit 5 stuck at 0 (RM_IHPSG13_1P_1024x64_c2_bm_bist)
  BIST group 0 memory 0 bank 0       FAIL bit 0  PASS
  BIST group 0 memory 1 bank 1       FAIL bit 0  PASS
  BIST group 0 memory 2 bank 2       FAIL bit 1  FAIL
  BIST group 0 memory 3 bank 3       FAIL bit 0  PASS
  BIST group 1 memory 0 link RAM     FAIL bit 0  PASS
  BIST group 1 memory 1 free list    FAIL bit 0  PASS
  BIST group 2 memory 0 head context FAIL bit 0  PASS
  BIST group 2 memory 1 tail context FAIL bit 0  PASS
  BIST group 3 memory 0 grant queue  FAIL bit 0  PASS
  BIST 1 of 9 memories FAIL, 0 bench errors, 105.9 us from START
  expected: group 0 memory 2 FAIL, every other memory PASS

Hand-off
--------

``make handoff`` wrote every view named by commit d25c1c1 and read each
one back (the Liberty models with OpenSTA, the LEF and netlists with
OpenROAD, the GDS with KLayout): the sealed and filled GDS (112.2 MB), the
netlist with and without physical-only cells (13.3 and 5.2 MB), the
abstract LEF (10 kB), SPEF for three corners (49.7 MB each, one nominal
extraction under three names), SDC for func, scan and bist, and a Liberty
timing model for each corner, written in a session of its own from
constraints without the board driver on the clock ports. ``make
power-report``, ``make clock-report`` and ``make bist-log`` wrote their
reports beside them; their figures are in the integration notes.

What did not pass
-----------------

* TDO output setup, -0.126 ns at the slow corner in every mode, after three
  attempts (a buffer beside the tck pad, the 30 mA pad, a transparent-low
  latch). The tck pad, the TDO register's clock to output and the tdo pad
  into 3 pF take 4.83 of the 4.70 ns that 40% of a 20 MHz TCK leaves. It
  meets at the typical and fast corners, and at the slow corner up to
  19.4 MHz. It is the only row in ``signoff/pending``; with it the
  release run's verdict is FAIL and the design is not signed off.
* The power ratios meet their limits (15% and 40%) but not the aims of
  14% and 38%: idle 14.6% and quarter load 39.2% (``make power-ratio``,
  estimates at the typical corner).
