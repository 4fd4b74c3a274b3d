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

RESULTS

What is left
------------

LEFT
