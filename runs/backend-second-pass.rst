Second back-end pass
====================

The first pass (record "First back-end pass") ended with 25,240 router
violations and a clock tree of 4.4 ns and 2.7 ns of skew. This pass reworked
placement, the clock tree, hold repair and the global-route settings on the
RTL of commit 9ddfa7a, first step by step on one placed and scanned database
(commit 38830dc scripts, then the changes below), and then as one run of the
committed flow from a clean checkout.

Placement
---------

The violations of the first pass sat in the strips beside the macro column at
mid-height, where the placer had packed the cells around the control memories
to its target density of 0.62, although the cells fill only about a quarter
of the area beside the macros. At a target of 0.45 they spread over the whole
strips (``runs/place.png``).

==========================  ============  ============
placed design               density 0.62  density 0.45
==========================  ============  ============
setup WNS (ideal clocks)    +0.638 ns     -0.395 ns
after channel relief        n/a           +0.026 ns
cell area in the channels   89,573 um2    61,218 um2
==========================  ============  ============

Clock tree
----------

Each step below was judged on the same scanned database, with placement
parasitics at the slow corner (the latency range of the clk_core registers in
scan mode, and the hold endpoints that the fast-corner repair found) and, for
the last two, with global-route parasitics.

====================================  ===============  ==========  ============
tree                                  clk_core (ns)    hold ends   setup at GR
====================================  ===============  ==========  ============
first pass: branch buffer chains      1.64 (SRAM) to   2,007       n/a
(1,732 buffers)                       4.58
balanced levels, no chains            2.01 to 4.77     2,829       -3.31 ns
plus delay cells on early leaves      3.15 to 4.82     1,812       -2.47 ns
plus buffers beside pads and gates    2.93 to 5.11     n/a         -1.47 ns
====================================  ===============  ==========  ============

The tree builder places a net's first buffer at the middle of its sinks. The
clk_core pad's p2c output then drove 0.45 pF with a 1.25 ns slew, and the
fragmenter's coarse gate (sg13g2_slgcp_1) 0.23 pF with 1.44 ns, which cost
about 2 ns of latency once global-route wires were known. A buffer beside
each clock pad, coarse gate and test-mode mux took the pad's delay from 0.33 ns
with a 1.25 ns slew to 0.14 ns.

Registers behind a coarse and an inferred gate arrive about 1.5 ns after
those on the ungated trunk, and sign-off holds every register on a port path
to within 1.2 ns of its clock's mean in scan mode, where scan enable and
reset reach every flop. The delay cells in front of the early leaves (263
leaves, 326 delay cells in the final run) keep the core registers within that
window. ing_clk is delayed ahead of its test-mode mux by two delay cells, so
that the ingress registers are not earlier in the functional mode than in
scan mode. Otherwise the scan inputs' hold delay, which is set by the later
scan clock, took the functional ingress setup (-1.15 ns at global route).

Hold repair
-----------

Hold repair at the fast corner alone put up to twelve delay cells on paths
that are critical at the slow corner. The worst path at global route ran
through 8.5 ns of hold cells, from the fragmenter's prefetch register to its
sequence counter (-2.90 ns). Hold repair and every repair after it now load
both corners, so a hold cell is never bought with slow setup. With both
corners loaded, OpenSTA gives the divided egress clock the slow latency up to
its divider at the fast corner as well, and the egress registers showed hold
misses of up to 5.3 ns that do not exist. Those endpoints are left out of the
two-corner sessions and repaired in the clock-tree stage at the slow corner,
with a 0.5 ns margin.

Global routing
--------------

=========================  ================================  ===========
adjustments (Metal2 to 5)  result on the spread placement    time
=========================  ================================  ===========
0.65, 0.5, 0.15, 0.15      overflow left after ten extra     stopped
                           iterations
0.4, 0.3, 0.1, 0.1         no overflow, Metal2 30.8% used    131 s
=========================  ================================  ===========

With both corners loaded, repair at global route took setup from -3.24 ns to
-0.20 ns, removing 16 buffers and resizing 86 cells, and 120 hold cells went
in. The one path left is the TDO output (see below).

Detailed routing
----------------

The first run of the reworked flow (run route-probe) routed clean in seven
passes, against 45,365 violations after the first pass of the first back-end
run::

  pass          0       1      2    3   4   5   6
  violations  24,283  7,915  6,997  85   3   3   0

The passes took 22 minutes on 8 threads. Antenna repair on the routed nets
then stopped with DPL-0036, because the fill cells left no site for the 76
diodes. Fill cells now go in after the antenna rounds, and route-probe was
finished from its saved global route with that order: 77 nets needed diodes,
then 4, then 1, and none was left.

The clean run of the committed flow (run route-2, a clean checkout of
a5f08c6) routed clean too: 25,292, 8,249, 7,360, 110 and 0 violations, then
three antenna rounds (2,276, 235 and 221 violations on the way), with no
router or antenna violation left. The route stage took 54 minutes. Its
post-route figures in ``route.rpt`` came from an extraction that was never
read back into the timer, so they carry no wire load and are not quoted here.

Sign-off on route-probe
-----------------------

A full sign-off run on route-probe (finished with seal ring, metal fill and
our own Activ and GatPoly fill, no ECO) is the first complete one. It reads
the layout with the kit's nominal extraction scaled by 1.12 for the slow
corner, and found misses that the flow had not seen, because the flow's
post-route extraction had not reached its timer (``extract_parasitics``
without ``read_spef``)::

  setup/func/slow    -1.371 ns  u_frag.update_flow[2] to u_frag.backlog[177], 163 endpoints
                                (a buf_2 into 359 fF and a nor2_1 into 149 fF with a 1.9 ns slew)
  hold/func/slow     -1.392 ns  u_enqueue.base_bytes[28] to ctx_din_q[61], 115 endpoints
  hold/func/fast     -0.332 ns  the same path, 96 endpoints
  hold/scan/slow     -2.005 ns  ing_data[3] to the first flop of chain 3
  output_setup/tdo   -0.127 ns  slow corner, every mode
  clock-pin slew      412 ps at the typical corner on 37 pins (limit 150 ps)
  port skew           1.22 ns against 1.2 ns in scan mode (12 registers),
                      0.64 ns against 0.5 ns for ing_clk
  capacitance         106 outputs over the kit's default 0.3 pF, 9 clock buffers with 16 sinks

Every other check of that run passed its items: lock, design, size,
structure, bench, coverage, mutants, gatesim (the bench on the routed
netlist, BIST included), equiv and rtl (scan_en at 0), placement, macros,
grid, crossings in all three modes, antenna, parasitics, corners,
constrained, exceptions, sdc, power, ir and LVS (SRAMs and pad cells as
black boxes). Static IR drop at full-load
activity is 2.1 mV on VDD (0.18%) and 2.3 mV on VSS (0.20%), against 1.6%.
The ingress meets its budget (+0.046 ns setup, +0.068 ns hold at the fast
corner), and the egress hold is +0.425 ns at the fast corner with its delay
cells. DRC had not finished when this record was written.

Of the project's own checks, clock-gate coverage on the routed netlist is
97.34%, and the scan shift simulation passes on all four chains and finds 96
wrong bits with one scan input cut. The power-ratio check does not run on the
routed netlist: OpenSTA stops reading the netlist simulation's VCD with
"stoll", so no ratio is measured there.

ECO
---

The ECO stage was rewritten on these findings: it reads its extraction back
as a SPEF, applies the kit's default 0.3 pF output limit that sign-off uses,
twins clock buffers with more than eight sinks, strengthens clock drivers with
more than 0.2 ns of slew at the slow corner, and repairs capacitance, setup
(0.3 ns margin for sign-off's slower RC) and hold at both corners. On route-2
it saw setup -1.121 ns and hold -0.896 ns before repair, twinned 13 clock
buffers, upsized 5, and inserted 208 hold cells.

Its detailed route did not finish. Reading back the routed database, the
router first refused wires it had written itself (DRT-1010, non-orthogonal
wire, a known router fault) on nets at the SRAM pins and the north pads'
core-side pins. The stage now reroutes the nets on SRAM and pad core-side pins
and clears any net that the router names in that error before it tries again.
With that, the router read the database but its first pass reported 602,981
violations and its second 594,292, mostly Metal3 shorts, with the whole
design's wire length, and the run was stopped. The cause of that was not
found. The stage now removes every signal wire after its edits and routes the
design again from a fresh global route with the route stage's settings. On
route-2 (commit 32c0fff) that routed clean: 23,011, 8,015, 6,795, 123 and 0
violations, about 25 minutes, and three antenna rounds (72, 7 and 1 nets)
left no antenna violation. On its own extraction, read back as a SPEF, the
result is worse than its start: setup -1.972 ns (TNS -70.8 ns) and hold
-0.397 ns, against -1.121 ns and -0.896 ns before the edits. The repairs were
made on the old wires, and the whole-design reroute gave the nets new ones,
so timing has to be repaired again after that route. Finishing, sign-off and
the own checks on the ECO's database have not run.

TDO
---

The TDO path misses its 40% budget by about 0.2 ns at the slow corner, with
the register beside its pad on its own branch from the tck pad::

  tck (in), sg13g2_buf_4 board driver     0.25 ns
  tck pad, falling                        0.86 ns
  inverter to the TDO register            0.11 ns
  clock to output, sg13g2_dfrbpq_2        0.42 ns
  tdo pad into 3 pF, rising               3.26 ns
  total against 4.70 ns                   4.90 ns

The plan estimated 0.8 ns for the tck pad and 3.0 ns for the tdo pad, and did
not count the board driver. A buffer beside the tck pad took the pad's load
from 0.12 pF to 0.05 pF and the miss from 0.34 ns to 0.19 ns. The kit's
30 mA output pad is no faster (3.07 ns into 2 pF at the slow corner).
