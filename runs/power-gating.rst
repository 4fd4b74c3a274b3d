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
