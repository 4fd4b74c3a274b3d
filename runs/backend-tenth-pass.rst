Tenth back-end pass
===================

This pass took the misses that run v1 left to the stages that make them:
the chain heads' scan inputs to the hold stages, the hold cells bought by
margin to the route stage, the clock fanout to the tree stage, and the
keep-out's well overhang to finishing. The ECO edits on extracted wires
moved into the route stage's own session, since the router could not take
up a routed database in a new one.

Trials of the ECO round on v1's routed database
-----------------------------------------------

The ECO stage used to remove every signal wire and route the whole design
again, and twice that was worse than the design it started from. This pass
first wrote it as an incremental round on v1's routed database: edits read
on the extraction, every cell but the new and resized ones locked around
the legalization, the touched nets' wires removed, ``global_route
-start_incremental`` and ``-end_incremental`` around the edits, then
``detailed_route``.

* Trial 1 (162 nets touched): the router stopped in its first pass with
  DRT-1010 (non-orthogonal wire), reported on 70 nets at the macro
  column's edges. Decoded from v1's database, the wire of each of those 70
  holds a path that ends in an extended point (POINT_EXT) at an SRAM pin,
  as 1,484 nets' wires do.
* Trial 2 (the 1,468 nets with such a wire routed again as well, 1,524 in
  all): no DRT-1010, but the first pass ended with 647,306 violations, and
  the run was stopped.
* Control: v1's routed database read in a new session and routed again
  with no edit ended its first pass with 0 violations (4 threads, about
  10 minutes).

So the router takes up its own wires when nothing else changes; with the
global router's incremental mode started in a new session, whose global
routes are new for every net, it did not. That cause is likely but was not
tested further. In the session that routed the design the router takes up
its own wires: the route stage's antenna rounds start from about 2,000
violations and end clean in three passes. The edits therefore moved into
the route stage (``flow/eco_edits.tcl``), after the antenna rounds and
before the fill cells, and the ECO stage is gone; finishing reads the
routed database.

The edits
---------

Each reads the extraction of the routed design, with both corners loaded:

* chain heads: a scan input's branch to its chain's first flop moves to an
  earlier cell of the hold-cell chain it shares with the ingress data bit,
  the latest that gives 0.3 ns of functional setup at the slow corner while
  0.25 ns of hold stays at the fast one; no cell is added;
* rst_n's removal in the test modes (test_mode set to 1 in the session):
  delay cells ahead of each reset bypass mux's test input until its slack
  is 0.1 ns with rst_n 0.15 ns early;
* SRAM inputs over 0.45 ns of slew at the slow corner: the driving buffer
  becomes a sg13g2_buf_8;
* signal nets over 85% of their driver's Liberty capacitance limit: a
  sg13g2_buf_4 at the free point nearest half way to the far load;
* clock buffers over Liberty's fanout of 8: a twin, in rounds;
* the last hold repair, 0.05 ns at both corners with setup kept.

On v1's routed database (trial 1 and a later check of the same code in a
session of its own, no routing) they moved the four chain heads' branches
(3 or 4 shared hold cells left out each: estimated setup from -1.827 to
+0.732 ns, hold +0.790 ns), put 3 delay cells ahead of the core reset's
bypass (removal from -0.430 to +0.228 ns with the 0.15 ns), made 16 SRAM
input drivers stronger, split 1 net (place23986, 387 fF in this session's
extraction), twinned 3 clock buffers and added 9 hold cells.

Causes taken back to their stages
---------------------------------

* Chain heads. The hold and route stages cut the scan inputs' paths to
  their chains' first flops, on the ground that they would be timed as an
  ing_clk to clk_core crossing. The first flops are ingress registers on
  ing_clk, and sign-off times those paths in func and bist. The cut is
  gone, so the hold repair sees their setup. The scan hold stage's target
  at the chain heads falls from 1.0 to 0.3 ns: with 1.0 ns its head delays
  alone (4 per chain, 0.64 ns each at the slow corner) took the functional
  setup below zero, whatever the hold stage had left.
* Hold cells. The route stage's hold margin falls from 0.2 to 0.05 ns; the
  last hold repair is the ECO edits', on extracted wires.
* Clock fanout. The tree stage twins drivers over fanout 8 again after its
  far-sink twins, in rounds.
* Keep-out. Finishing takes out the fill cells within 1 um of the keep-out
  (160 on v1's routed database): the sg13g2_fill_1 cells abutting its west
  edge drew NWell 0.24 um and pSD 0.07 um inside it.

Run e2
------

Run e2 is the flow of commit e07ea70 on 8 threads from the clock tree
stage on, on v1's databases up to scan insertion (those stages' inputs are
the same in both commits), then finishing. Stage times: clock tree 488 s,
hold 80 s, scan hold 107 s, route 3,970 s (the ECO edits and their reroute
included), finishing about 30 minutes.

* Clock tree: after the 11 far-sink twins, 3 fanout twins in the first
  round and none in the second.
* Hold stage: 1,261 hold cells (v1 1,267); the chain heads' paths were
  timed, and its worst hold before repair was at u_ingress.frame_data[46]/SCD.
* Scan hold stage: one head delay per chain (estimated scan hold 0.40 to
  0.54 ns), where v1 put four.
* Route stage, at global route: hold repair at 0.05 ns found 174 endpoints
  and grew the cell area by 0.2% (v1 at 0.2 ns: 4,972 endpoints, 3.4%).
  Detailed routing 0 violations after five passes, antenna rounds clean.

The ECO edits in the route stage (``build/flow/route_eco.rpt``, this
session's nominal extraction; the 0.3 pF and 1 ns limits are the session's
own, tighter than sign-off's)::

  routed:   setup -0.124 ns (-0.293 ns but tdo), hold -0.194 ns,
            chain heads' scan inputs setup +0.554 / hold +0.456 ns,
            test-mode reset removal -0.204 ns (rst_n 0.15 ns early)
  edits:    13 SRAM input drivers made sg13g2_buf_8, 1 reset bypass delay
            cell, 53 hold cells, no chain-head branch moved, 1 long net
            split (a sg13g2_and4_1 driving 507 fF), no clock twin;
            68 cells changed, 7 moved, 131 nets routed again
  rerouted: 0 router and 0 antenna violations,
            setup -0.124 ns (+0.554 ns but tdo), hold +0.049 ns,
            chain heads setup +0.554 / hold +0.456 ns,
            test-mode reset removal +0.158 ns (rst_n 0.15 ns early)

=====================================  ======================  ======================
figure                                 v1                      e2
=====================================  ======================  ======================
hold cells (routed database)           6,208                   1,849
cell area after routing                895,241 um2             825,069 um2
chain-head scan input setup, func      -1.767 ns               met
rst_n removal in scan, fast            -0.299 ns (47 pins)     +0.265 ns
register setup, slow                   +0.253 ns               +0.310 ns
hold, func and bist, fast              +0.036 ns               +0.060 ns
hold, scan, fast                       +0.084 ns               +0.044 ns
capacitance, slew, fanout misses       1, 7, 3                 0, 0, 0
clocks check                           pass                    pass
tdo output setup, slow                 -0.126 ns               -0.126 ns
=====================================  ======================  ======================

Sign-off figures of e2 come from ``signoff run --only
slack,clocks,electrical`` on e2's final database (``build/signoff/e2-open``):
slack OPEN with only the tdo output setup failing, in all three modes;
clocks PASS (30 of 30 items); electrical FAIL for one reason, that its
pending row was still listed while every item passed (worst fanout 5,
no capacitance or slew miss at any corner). The electrical row is removed
from the pending list, and the slack row now names tdo alone. The worst
register setup path is u_frag.commit_read_flow[1] to u_frag.backlog[63]
(+0.310 ns); the worst hold is scan_en to u_enqueue.ctx_dout[31]/SCE in
scan at the fast corner (+0.044 ns); rst_n's removal in scan is +0.265 ns
at the fast corner.

Hold cells by cause
-------------------

``make hold-cells`` on the routed databases with their extraction, fast
corner, func mode (v1's column from the ninth pass):

=====================================  ========  ========
cause, func mode                       v1        e2
=====================================  ========  ========
scan shift path (into an SCD pin)      4,854     920
clock skew over 0.2 ns                 584       451
short path, skew 0.2 ns or less        331       155
input port                             151       152
SRAM input pin                         93        128
no timed path                          11        13
all                                    6,208     1,849
=====================================  ========  ========

On e2 the slack of 726 cells' chains would still meet hold without them
at the fast corner; the slow corner was not read this way.

Full sign-off run of e2
-----------------------

``signoff run`` (8 jobs, without ``--record``) on e2's final database and
GDS, ``build/signoff/e2-full``: verdict FAIL, 28 checks pass, among them
DRC (863 KLayout rules and density, 3,909 s), LVS (27 of 27), gatesim
(24 of 24), routing, antenna, IR drop (0.163% on VDD, 0.147% on VSS),
power, mutants (90%), crossings, sdc, clocks and electrical; slack is OPEN
with the tdo output setup alone under its pending row; and the record check
fails on 4 of 18 items, because ``runs/signoff.csv`` holds v1's recorded
figures and e2's lie outside their tolerances (setup -0.126 against
-1.767 ns, hold +0.044 against -0.299 ns, cell area 825,070 against
895,240 um2, 1,640 against 1,660 excepted endpoints). Recording belongs to
the ``make signoff`` run from a clean checkout.

Own checks
----------

Every own check of ``make signoff`` passed on e2's final database, netlist
and GDS, and each check's bad input failed: scan shift through all four
chains, the chain and scan-enable checks, the final floorplan check, the
four-state reset check on the RTL and on the final netlist, the power
ratios, clock-gate coverage (97.46% of 6,137 flops), the keep-out check,
the BIST log (all nine memories PASS; with a stuck bit in bank 2, FAIL for
bank 2 alone), the bench monitors and the fragmenter's unit bench.

* ``make check-keepout``: nothing below TopMetal1 in the keep-out (1,208
  shapes on the five top-metal layers); the finishing stage took out 160
  fill cells beside it. The pending row is removed.
* ``make power-ratio`` (estimates, typical corner, e2's final netlist and
  SPEF): full load 14.532 mW, quarter load 5.698 mW (39.2%), idle
  2.124 mW (14.6%). Both limits (40% and 15%) are met; the idle ratio is
  0.4 points above v1's 14.2%, and neither aim (38% and 14%) is met.


What is left
------------

* ``make signoff`` from a clean checkout of this flow, with ``--record``:
  the stages before the clock tree came from v1's databases here.
* TDO output setup, -0.126 ns at the slow corner, after three attempts.
* The power ratios' aims (14% and 38%): the ungated trunk is still the
  largest part of idle power; gating towards the root has not been tried.
* 726 hold cells whose chains meet hold at the fast corner without them
  (the slow corner not read); the last hold repair keeps 0.05 ns at both
  corners.
