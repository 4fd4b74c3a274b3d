First back-end pass
===================

This pass took the placed design of the RTL at commit 4e9e32c (before the
power-gating changes) through scan insertion, clock tree, hold repair and
global routing, and started detailed routing. It did not reach a routed
database within the session, so no sign-off check past the early one has run
on it.

Scan
----

The dft stage replaced 6,018 flops outside the TCK domain with scan flops
and stitched four chains ordered by placement, from the core-side nets of
ing_data[3:0] to the placeholder buffers in front of eg_data[3:0]::

  scan_flops 6018
  chain_lengths {1505 1505 1504 1504}
  tie_cells 745

Sharing tie cells up to the fanout limit of 8 and within 100 um cut them from
5,343 to 745. No chain ends on a synchroniser's first stage. The chain check
(``make check-floorplan``) passes and fails as it must with one SCD pin cut
(``make check-scan-chains-bad``). The scan shift simulation of the final
netlist (``make scan-shift``) compares about 200 bits on each chain and
passes, and with one scan input cut it finds 97 wrong bits on chain 2
(``make scan-shift-bad``).

Channel relief
--------------

The first global routes did not converge: after 12 extra iterations the
overflow was 11,166 with the stock layer adjustments, 8,794 at 0.3 on every
layer, and 2,088 at 0.15 on Metal2 and Metal3 only. A third of the cell area
(215,010 um2) had been placed in the 53 um channels between the macros, whose
nets can leave only along the channel or through the gap beside the link RAM.
The ``spread`` stage puts soft blockages over each channel except a 25 um band
at the macro pins and places again, which took the channel cell area to
89,573 um2 and let global routing reach zero overflow.

Clock tree and hold
-------------------

=============  ==========  ==========  ========  ========================
stage          setup (ns)  hold (ns)   buffers   area (um2)
=============  ==========  ==========  ========  ========================
dft            +0.202      n/a         n/a       613,010
cts            +0.091      -3.379      2,005     731,737
hold (func)    n/a         +0.083      1,910     762,926
hold (scan)    n/a         +0.100      2,071     765,555
=============  ==========  ==========  ========  ========================

Setup is the slow corner and hold the fast one, with placement parasitics.
The tree needs about 4.4 ns from the clk_core pad to the deepest leaves, and
it balances shallow branches with chains of up to eleven buffers, so the
skew reported between a flop and an SRAM clock pin is about 2.7 ns. Every
hold miss was repaired, at the cost of some 4,000 delay cells.

Global and detailed routing
---------------------------

Global routing finished with no overflow (Metal2 22.7%, Metal3 18.9%,
Metal4 12.7%, Metal5 7.0% of the resources used). Its first timing estimate,
-10.7 ns, was a 13 ns slew on one long net with scan_en left free, which
repair at global routing fixed (-0.142 ns setup, -0.456 ns hold after it).
Read again with global-routing parasitics in ``func`` alone, before that
repair, the worst path ran from the enqueue's state register to its context
write data, and half of its 9.9 ns was one inverter driving 15 loads through
0.57 pF and a 0.79 ns hold delay cell on the same path.

Detailed routing reported 45,365 violations after its first pass, most of
them Metal2 shorts (19,340) and Metal2 spacing (8,107), and 25,240 after the
second, where the run was cut to leave time for finishing. Sign-off's routing
check places most of the shorts against VDD at the edges of the macro
column, where the Metal5 straps over the SRAMs and the via stacks of the grid
meet a crowded Metal2. The routed database and the GDS streamed from it
(seal ring and metal fill, but no Activ or GatPoly fill yet) are therefore
not usable, and DRC and LVS were not run.

Sign-off on the routed database, back-end checks only
-----------------------------------------------------

=================  =======================================================
check              result
=================  =======================================================
placement, grid,   every item passes
macros
constrained,       every item passes
exceptions
routing            25,240 router violations, 7,966 shorts; 53 ports on
                   TopMetal2 above the Metal5 limit (moved to Metal5 in a
                   rerun of finishing, not yet in this GDS)
antenna            61 nets, worst ratio 870 (antenna repair was skipped in
                   the cut run)
slack              func slow: setup -2.55 ns on 445 endpoints, hold
                   -0.785 ns; func fast: removal -0.21 ns; scan slow: setup
                   -0.91 ns, hold -1.90 ns, recovery -4.87 ns (rst_n through
                   the reset bypass to 1,723 flops)
clocks             clock-pin slew 1,849 ps at the typical corner on 63
                   pins; scan-mode port skew 2.95 ns against 1.2 ns
electrical         output pads at 8 pF beyond their Liberty range; fanout 16
                   on some clock buffers
sdc                port budgets referenced to the mean clock arrival, which
                   sign-off judges at the pads' pin edge
=================  =======================================================

The egress hold delay cells work: egress output hold at the fast corner is
+0.395 ns. The TDO register on its own branch from the tck pad has +0.667 ns
of output setup at the slow corner.

.. image:: route-first-pass.png
   :width: 320

What follows
------------

The floorplan is the cause to fix first: macros across the middle of the core
with 53 um channels crowd Metal2 at the column edges. Wider channels, a wider
strap pitch over the SRAMs, or macros moved toward the core edges are the
candidates. After that: hold repair at the slow corner, scan-mode setup and
recovery, the output pads under ``[[timing.macro_pin]]``, the port-budget
reference in the SDC, Activ and GatPoly fill, and a clock tree that balances
the SRAM clock pins without long buffer chains. The routed run used a
one-off copy of the routing script limited to two passes and without the
antenna loop; the committed script allows 64 passes.
