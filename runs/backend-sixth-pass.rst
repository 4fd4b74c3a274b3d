Sixth back-end pass
===================

This pass ran ``make signoff`` from a clean checkout of the frozen RTL and
its flow (run full-3), and then tried three flow changes aimed at the open
items of route-s on the same RTL (runs heads-1 and sizes-1).

Run full-3: make signoff from a clean checkout
----------------------------------------------

Run full-3 is ``make signoff THREADS=8`` on a fresh clone of commit 00625dc
(RTL of 2ef5dd0), with ``build/`` a link to an empty folder. Every flow
stage ran, from synthesis to the GDS:

============  =======  =============================================
stage          time    result
============  =======  =============================================
synth           31 s   28,375 cells
floorplan       12 s   2249 x 3149 um
pdn              8 s
place          303 s
spread         344 s
dft             34 s   chains of 1507, 1506, 1506 and 1506 flops
cts            647 s
hold            97 s
scan_hold      248 s   15 chain-head delay cells
route         3216 s   0 router and 0 antenna violations
eco           3980 s   reroute: setup -1.046 ns, hold -0.729 ns;
                       kept the routed database
finish        1696 s   sealed and filled GDS
============  =======  =============================================

The run repeats route-s exactly. Its route stage report is the same file as
route-s's (setup -0.124 ns, TNS -0.697 ns, hold -0.158 ns at the slow corner
on the flow's extraction, 806,978 um2), its scan chain order is the same,
and its final netlist and DEF have the same SHA-256 as route-s's; its SPEF
differs only in the date line. The stage times differ from route-s's because
two other runs shared the machine (8 + 4 + 4 threads on 15 cores).

The full ``signoff run`` (8 jobs, 70 minutes; DRC was the last check to end, at 4,171 s) gave::

  SIGNOFF OPEN skagit_chip (not signed off): 26 passed; open: slack,
  clocks, electrical; not applicable: frozen, rebuilt, levels, faults,
  record

Every check that is not open passed, DRC (every rule) and LVS included; the
open items are route-s's, with the same figures, and all of them are on the
pending list. The record check wrote its 16 figures to ``runs/signoff.csv``,
which came out the same as route-s's file.

The own checks then ran in the order ``make signoff`` gives them (about 16
minutes):

==========================  ======  ==============================================
check                       result  figure
==========================  ======  ==============================================
scan-shift                  pass    all four chains shift on the final netlist
scan-shift-bad              pass    fails with a cut chain, as it must
check-scan-chains-bad       pass    fails with a cut chain, as it must
check-scan-enable-bad       pass    fails with a stray scan enable, as it must
check-final                 pass    chains of 1507, 1506, 1506, 1506 flops;
                                    6,025 of 6,025 scan enables from scan_en;
                                    61.4% utilization in the final database
check-floorplan-bad         pass
xcheck, xcheck-bad          pass    8 outputs known over 2,000 cycles
power-ratio                 fail    idle 15.2%, 25% load 39.6% of 14.558 mW
power-ratio-bad             pass
gate-coverage               pass    97.46% of 6,137 flops
gate-coverage-bad           pass
==========================  ======  ==============================================

``make signoff`` ended with ``make signoff: failed: power-ratio``, the one
own check whose figure misses (listed in ``signoff/pending``); the whole
target took 263 minutes, the flow stages 2 h 57 min of it.

Flow changes after full-3
-------------------------

Three changes aimed at route-s's open items were tried on the same RTL, each
from the placed database of full-3's inputs (synthesis to spread unchanged),
on 4 threads. To save time their ECO stage was not run: each finishing stage
read a copy of the routed database, which is what route-s's and full-3's ECO
stages kept. Sign-off ran on them with ``--only slack,clocks,electrical``;
power is the project's own ratio check on their final netlist and SPEF.

Chain heads
~~~~~~~~~~~

The scan stage now begins chain *i* at the ingress register nearest the
ing_data[*i*] pad (found by tracing the ing_clk pad's clock net to register
clock pins), and bands the other flops as before, one flop fewer per band.
On route-s chain 3 began at u_frag.remain[184], a clk_core register 1.4 mm
north of its pad, and its scan-input path was timed as an ingress crossing in
func and bist (-2.439 ns); chain 2's head was an ingress register far from
its pad (-0.146 ns). The heads are now::

  chain 0 head u_ingress.beat_valid, 149 um from ing_data[0]
  chain 1 head u_ingress.beat_data[0], 142 um from ing_data[1]
  chain 2 head u_ingress.frame_data[39], 157 um from ing_data[2]
  chain 3 head u_ingress.frame_data[297], 153 um from ing_data[3]

The chains keep 1507, 1506, 1506 and 1506 flops, and each head still takes
4 delay cells in the scan hold stage (16 in all).

Route-stage margins
~~~~~~~~~~~~~~~~~~~

On route-s the route stage's repairs at global route left every functional
endpoint at 0 ns of setup slack or more and hold at +0.045 ns, and sign-off
then read setup -0.421 ns on 105 functional endpoints, hold -0.151 ns (bank
3's inputs) and 103 electrical misses at the SRAM pins. The repairs at global
route now keep 0.5 ns of setup, 0.2 ns of hold, 40% of capacitance and 30% of
slew in hand. Run heads-1 has both changes::

  global route: setup -2.322 ns, hold -0.506 ns
  repair_design: 1068 slew, 65 fanout, 515 capacitance violations;
                 951 buffers in 886 nets, 724 cells resized
  setup: 25 endpoints under the margin, all but tdo repaired
  hold: 5202 endpoints under the margin; RSZ-0064, hold +0.103 ns
  global route after repair: setup -0.205 ns (tdo), hold 0.103 ns

The hold repair ended with RSZ-0064 (not every endpoint within the margin)
at +0.103 ns, and the route stage added about 2,000 cells in it: heads-1's
routed database has 6,609 hold cells against route-s's 1,864, and
standard-cell area after routing is 899,146 um2 against 806,978 um2. The
route stage took 8,530 s on 4 threads (route-s 2,565 s on 8); detailed
routing ended with no violations and antenna repair with none after two
rounds. On the flow's extraction: setup -0.124 ns (tdo, the only endpoint
below zero), hold +0.011 ns at the slow corner.

Sign-off of heads-1 (``--only slack,clocks,electrical``):

=================================  ===========  ===========================
item                               route-s      heads-1
=================================  ===========  ===========================
setup, func and bist, slow         -2.439 ns    -0.126 ns, tdo only; the
                                                worst register path +0.181 ns
chain heads, func setup, slow      -2.439,      +0.760 to +1.597 ns
                                   -0.146 ns
hold, func, slow / typ / fast      -0.151 /     +0.222 / +0.125 / +0.048 ns
                                   -0.077 /
                                   -0.051 ns
hold, scan, slow / fast            -0.018 /     +0.345 / +0.027 ns
                                   -0.036 ns
output setup, tdo                  -0.126 ns    -0.126 ns
clock-pin slew, typical            153.8 ps     115.9 ps
ing_clk port skew                  0.579 ns     0.583 ns (2 of 20)
scan clk_core port skew            passed       1.345 ns against 1.2 ns
                                                (95 of 6,025)
slew, slow corner                  32 pins      12 pins, worst u_free's
                                                A_DIN[0] 1.51 ns
capacitance, slow corner           71 pins      18 pins, worst ctx_tail's
                                                A_DOUT[49] 96.4 fF
power ratios, idle / 25% load      15.2% /      15.0% / 39.4% of 14.798 mW
                                   39.6%        (2.216 and 5.838 mW)
=================================  ===========  ===========================

The same flow on 8 threads (run heads-8, from the scan stage on full-3's
placed database) repeated heads-1 line for line as far as it was read: the
chain heads, the clock tree, hold and scan hold stages (1,480 and 1,704 hold
cells, 16 head delay cells), the route stage's global route and repairs
(setup -0.205 ns, hold 0.103 ns after them) and the first detailed route
(0 violations, then 43 antenna nets). It was still in antenna repair when
this record was written, so its later figures are not known.

Setup and hold now pass everywhere but at tdo. The idle ratio passes, but
not because idle power fell (2.216 mW against 2.214 mW): full-load power
rose by 0.24 mW with the extra hold cells. The scan port skew miss is new:
the late registers, the banks' write-data registers behind two chained clock
gates, have the same chain of tree cells as on route-s but arrive up to
0.43 ns later, so the difference lies in the routed clock wires; it has not
been traced further. The remaining
electrical misses are SRAM output loads and a few SRAM input slews (the
BIST enables of u_free and u_link, u_free's A_DIN[0]) whose nets the
detailed routes made longer than the global route showed.

Tree buffer sizes, tried and dropped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder makes every clock-tree buffer a sg13g2_buf_16 (17 fF of
input each; 2,086 of them). Run sizes-1 is heads-1 with one more step in the
clock tree stage: after the global route, each tree buffer became the
smallest of sg13g2_buf_4, _8 and _16 that kept the slow-corner slew at its
loads within 0.13 ns at register and SRAM clock pins and 0.2 ns at other
tree cells::

  clock buffer sizes: leaves sg13g2_buf_4 1083, sg13g2_buf_8 33,
                      sg13g2_buf_16 271; above them sg13g2_buf_4 622,
                      sg13g2_buf_8 70, sg13g2_buf_16 15
  clock lift: clk_core mean arrival 4.73 ns (heads-1 3.83 ns)
  clock lift: 97 leaves, 111 delay cells (heads-1 60 and 62)
  ingress clock: clk_core at the mux 2.89 ns, 4 delay cells (heads-1 2.37
                 ns, 3)

The tree's latency grew by 0.9 ns. Sign-off of sizes-1 found the chain
heads' scan-input paths at -0.758 ns in func and bist (4 endpoints: each
head's delay cells are bought against the later scan clock), scan hold at
-0.020 ns (2 endpoints) and one clock pin at 167.4 ps at the typical corner,
where heads-1 passes all three; its port skews passed in every mode (worst
1.018 ns) and it had 17 capacitance and 7 slew pins over. The step is not
kept. Power fell but the ratios rose: full load 11.687 mW, 25% load 4.778 mW
(40.9%) and idle 1.809 mW (15.5%), against heads-1's 14.798, 5.838 (39.4%)
and 2.216 mW (15.0%) (own check, estimates). The smaller buffers save more
where the gated branches run, at full load (3.1 mW), than at idle (0.4 mW),
so the ratios, which are the targets, get worse. A sizing that holds the latency, for instance the leaves
alone, is not tried.

What is left
------------

* ``make signoff`` on this revision's flow (chains from ingress registers,
  route-stage margins), which heads-1 ran only in part: its ECO stage and the
  checks other than slack, clocks and electrical.
* The hold margin's cost: 4,745 hold cells more than route-s. A margin at the
  slow corner alone, where sign-off found the misses, would buy fewer.
* Scan-mode port skew on heads-1: 95 registers over, 93 of them the banks'
  write-data registers (u_banks.bank_din_q), which sit behind two chained
  clock gates and arrive up to 4.81 ns against route-s's 4.38 ns on the same
  tree structure; the difference is in the routed clock wires and is not
  traced yet.
* Electrical: the SRAM data outputs (up to 96 fF against 64 fF) and a few SRAM
  input slews. A buffer at each SRAM output pin would hold the pin's load to a
  short wire whatever the detailed route does; not tried.
* ing_clk port skew (0.583 ns against 0.5 ns): u_ingress.beat_sof and one
  other register arrive 0.58 ns before the mean; the lift does not act below
  0.8 ns.
* TDO, after three attempts: the pads take the budget.
