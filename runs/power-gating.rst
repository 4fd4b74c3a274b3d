Idle and quarter-load power
===========================

The first run of the power-ratio check (``make power-ratio``, on the
synthesized netlist of commit 4e9e32c, typical corner, no parasitics and no
clock tree, so every figure here is an estimate) missed both limits::

  run             window ns  stdcell mW   ratio   limit  result
  full_load     12000-32000       5.396  100.0%
  load25        12000-32000       2.492   46.2%     40%  FAIL
  idle          12000-32000       1.054   19.5%     15%  FAIL

Cause
-----

A breakdown by instance of the idle run showed three costs that do not fall
with traffic. First, 75 flops outside the synchronisers and the TAP were on
running clocks (one-cycle event and valid pulses, SRAM enable and
read-capture flags, SPI edge and strobe registers, the backlog select and the
unreserved-cell count), about 6.6 uW each and 0.42 mW together. Second, at a
quarter load the enqueue's flops drew 93% of their full-load power, because
the enqueue's coarse clock gate stayed open for the whole of a frame and a
frame at a quarter of line rate lasts four times as long. Third, STA takes a
clock pin's activity from the SDC period and not from the VCD, so the TAP's
86 flops were charged at 20 MHz in every run, although TCK does not run
without a tester.

Fixes
-----

The pulse and status registers now load only when their next value differs,
which synthesis turns into a clock gate (commit 3d5a02a). The enqueue's frame
clock is enabled only with an entry at the FIFO head or in the states that
read the context or end an abort, because no frame register changes while a
frame waits for its next word (commit 9ddfa7a). The power script deletes the
clocks whose ports do not toggle in a run's window before it reads the VCD
(commit 29ec4e7).

===============================  ============  ==========  ===========
step                             gated flops   idle        quarter load
===============================  ============  ==========  ===========
before                           96.30%        19.5%       46.2%
pulse and status registers       97.34%        14.9%       43.2%
enqueue frame clock              97.34%        15.6%       39.3%
stopped clocks from the VCD      97.34%        13.5%       37.7%
===============================  ============  ==========  ===========

Full-load standard-cell power fell from 5.40 to 4.80 mW over these steps.
The bench, coverage and mutants pass after each RTL change.

Not checked: the final netlist with the clock tree and extracted parasitics.
The clock tree adds an always-on trunk from the clk_core pad to the clock
gates, which raises idle more than full load, so the margin of 1.5 points at
idle may not hold on the final netlist.

The final netlist
-----------------

On the final netlist and SPEF of run route-b (flow of 4288363) the check
missed both limits, by more than the estimate had::

  run             window ns  stdcell mW   ratio   limit  result
  full_load     12000-32000      16.185  100.0%
  load25        12000-32000       7.333   45.3%     40%  FAIL
  idle          12000-32000       3.799   23.5%     15%  FAIL

A breakdown by instance of the idle run put 3.45 mW of the 3.80 mW in clock
cells. The tree from the clk_core pad to its gates runs at idle, and its 61
sg13g2_buf_16 cells took 2.09 mW: each draws about 15 uW of internal power at
102.4 MHz whatever it drives, and a leaf with four gates switches another 5
to 9 uW. The trunk reached 152 sinks: 111 clock gates (99 of them inferred
by synthesis for registers that the RTL left on clk, one or a few flops each)
and 41 other pins, among them both clock pins of every SRAM. The lift cells
that balance those leaves took 0.29 mW, the 74 flops still clocked at idle
0.33 mW and the gates' own clock pins 0.20 mW.

The RTL now puts every unit's registers behind coarse gates (commits 2198111
and 2ef5dd0): one for the whole enqueue besides its frame gate, one each for
the bank, link and free-list ports, the SPI's serial engine, the ingress
read side and each BIST controller's start request, and one in every SRAM
wrapper for the macro and its capture registers. The fragmenter's backlog
register loads only a new value. Synthesis then leaves 71 sinks on the
trunk: 32 gates, 37 synchroniser and reset flops and the two clock muxes.
The enqueue's unit gate first stayed open through a frame that waits for its
next word and through a grant that waits for the frames ahead of it, so at a
quarter load it ran 93% of the time; it now opens for a word, an ingress
hold or a grant pop only.

These figures are estimates: the power check on the clock-tree database with
placement parasitics (``estimate_parasitics -placement``), against the same
step on the previous RTL. On route-b the final figures came out 4.3 points
higher at idle and 3.8 points higher at a quarter load than this estimate.

======================================  =========  ==========  ==========
RTL (clock-tree database, estimate)     full load  idle        quarter
======================================  =========  ==========  ==========
16527d0                                 13.11 mW   19.2%       41.5%
unit gates, first enqueue enable        12.31 mW   10.3%       36.9%
2198111 (finer enqueue enable)          12.25 mW   10.6%       35.1%
======================================  =========  ==========  ==========

Clock-gate coverage on the synthesized netlist rose from 97.34% to 97.45%.
The bench and the four-state reset check pass on the new RTL.

The gated RTL on a final netlist
--------------------------------

Run route-s took 2ef5dd0 through the whole flow (record "Fifth back-end
pass"). On its final netlist and SPEF at the typical corner (estimates, the
same check as above)::

  run             window ns  stdcell mW   ratio   limit  result
  full_load     12000-32000      14.558  100.0%
  load25        12000-32000       5.771   39.6%     40%  pass
  idle          12000-32000       2.214   15.2%     15%  FAIL

The quarter load now meets its limit and idle misses by 0.2 points
(0.03 mW). As on route-b, the final figures run above the last estimate in
the table above, for 2198111 (4.6 points at idle, 4.5 at a quarter load, against 4.3
and 3.8 on route-b); the cause of the gap was not analysed. At idle the tree builder's 2,086 buffers take 1.487 mW, the lift cells
0.185 mW, the gates' root buffers 0.136 mW and the two side buffers
0.069 mW. Clock-gate coverage on the final netlist is 97.46% of 6,137 flops.
