Fourth back-end pass
====================

This pass took the RTL with coarse gates ahead of every register (commits
2198111 and 2ef5dd0, see the power record, section "The final netlist")
through ``make signoff`` from a clean checkout. The run stopped at the route
stage's global-route gate, because the new clock tree's branches came out
much slower at global route than the tree builder had estimated. The cause
and a first fix are below, with an ECO trial and the third TDO attempt.

Run full-2
----------

Run full-2 is ``make signoff`` on a clean checkout of 2ef5dd0, with
``build/`` empty, on 8 threads. Synthesis gave 28,375 cells (28,346 before),
and the floorplan 2249 x 3149 um from 53% starting utilization. The stages
up to routing took 24 minutes:

=============  ======  ==============================================
stage          time    result
=============  ======  ==============================================
place          218 s   54.7% utilization, 35,627 cells
spread         382 s
dft             35 s   four chains
cts            141 s   284 roots buffered, 8 twins, 172 leaves lifted
hold           376 s   2,312 hold cells, hold +0.047 ns
scan_hold      258 s   4 delay cells ahead of each chain's first flop,
                       hold slack 1.02 to 1.19 ns there
route          50 min  stopped at the global-route gate (time approximate)
=============  ======  ==============================================

The route stage's log::

  global route: setup -3.908 ns, hold -2.391 ns
  ... setup repair to -0.205 ns (tdo), 1,563 hold endpoints, repair to
      -0.421 ns (_43994_/GATE) with 2.3% more area
  global route after repair: setup -2.078 ns, hold -0.505 ns
  FLOW ERROR: setup misses by more than 0.7 ns at global route

On route-b (the old RTL) the same line read setup -1.151 ns and hold
-0.734 ns before repair, and -0.35 ns after routing.

Where the skew came from
------------------------

We read full-2's scan-hold database in the route stage's session and took
every register's clock arrival at the slow corner, once with placement
parasitics and once after a global route. The arrivals grew by 0.76 ns on
average (median 0.67 ns), but not evenly:

===========  =========  ==============================================
growth       registers  where
===========  =========  ==============================================
0 ns         1,053      ingress (ing_clk) and the TAP
0.5 ns       3,671      fragmenter, aligner, SPI, east of the column
1.0 ns         405      fragmenter and banks
1.5 ns       1,539      banks, enqueue and their status registers
2.0 ns          19      banks and fragmenter
===========  =========  ==============================================

The worst hold path shows the mechanism. The gate ``_43994_`` sits west of
the SRAM column at (828, 1716) um, and its leaf buffer east of it at
(1401, 1614) um, with three other gates nearby::

  clkbuf_leaf_57_clock_root_u_frag_u_cg_u_gate_net/X   0.157   2.655
  _43994_/GCLK (sg13g2_slgcp_1)                        1.366   4.022   (fast corner)

Of the 550 clock gates, 36 drove registers on both sides of the column, so
their subtrees' nets crossed it. The macros block the lower metals there,
and the global route takes those nets through the channels between the
SRAMs or around the column's ends, which the tree builder's placement
estimate does not see. The old RTL had the same gates, but its trunk also
reached 111 inferred gates and every SRAM across the die, so its branches
were shorter and more alike.

Gate twins
----------

Before the tree is built, each gate whose registers lie on both sides of
the column now gets a twin on the same clock, enable and test enable, which
takes the registers on the far side and is placed among them. A twin is a
new sink on its parent's net, so the pass repeats up the tree; the SRAMs,
which stand in the column, count as their gate's own side (commit b6ce595).
Judged on full-2's dft database, with the clock tree, hold and scan hold
stages of b6ce595 and the route stage's session:

====================================  ============  ==============
figure                                full-2        with twins
====================================  ============  ==============
gate twins                            0             48
leaves lifted at the tree             172           35
hold cells (hold stage)               2,312         1,555
mean arrival growth at global route   0.76 ns       0.41 ns
setup before repair, global route     -3.908 ns     -1.751 ns
hold before repair, global route      -2.391 ns     -1.319 ns
hold TNS before repair                -656.3 ns     -181.6 ns
====================================  ============  ==============

The twins halve the skew, but the worst hold path at global route is still
a long net inside one side, a bank write buffer's subtree::

  clkbuf_0_clock_root__44034__net/X                    0.094   1.773
  clkbuf_2_1_0_clock_root__44034__net/X                1.453   3.226   (fast corner)

The twins have not been through the route stage.

The routed experiment
---------------------

To measure power on a routed database of the gated RTL, full-2's route stage
was continued from the database it saved at the gate (``route_timing.odb``),
in a copy of the stage without the gate, on 8 threads (run route-x). Its
timing does not represent the flow.

Its detailed routing reached zero violations. The machine was then
replaced, which stopped the run before antenna repair, fill and extraction
and removed its databases, so route-x has no timing or power figures; the
power of the gated RTL on a routed database comes from the fifth pass.

ECO trial
---------

An ECO stage that reroutes only the nets its edits touch (the round that
sign-off's notes give, with ``global_route -start_incremental`` and
``-end_incremental`` around the edits) was tried on route-b's routed
database (run eco-5, three attempts):

* The detailed router could not start from the wires it read back from the
  database. It stopped with DRT-1010 (non-orthogonal wire) on 66 nets that
  the edits never touched, each with a wire extension point, mostly at SRAM
  pins (route-b has 1,434 such nets).
* With those nets unwired too (2,040 in all), the first detailed pass ended
  with 597,695 violations, as the earlier incremental attempt had (602,981),
  and the second was still at 592,772 when it was stopped.
* With every wire removed but the route stage's guides kept for untouched
  nets, the design routed clean in 86 minutes (0 router and 0 antenna
  violations), but setup fell from -0.351 ns to -1.389 ns, so the guard kept
  the routed database. The worst path runs through one of the 72 buffers
  that ``repair_design`` added on unrouted nets (sg13g2_buf_1 into 0.319 pF
  at 1.99 ns of slew once routed).

The committed ECO stage is unchanged. The next step there is repairs that
see the wire a new buffer will drive.

TDO
---

Two attempts have left TDO 0.12 ns short (record "Second back-end pass": a
buffer beside the tck pad, and the 30 mA pad). The third was a latch
transparent while TCK is low in place of the inverter and falling-edge flop,
so that the tck pad drives the latch's enable directly. On route-b's final
netlist and SPEF at the slow corner, with the flop swapped for the kit's only
such latch (sg13g2_dllrq_1, one drive strength)::

  inverter and flop:  0.093 + 0.404 ns (sg13g2_inv_1, CLK to Q of sg13g2_dfrbpq_2)
  latch:              0.621 ns (GATE_N to Q of sg13g2_dllrq_1)

The latch is 0.12 ns slower, so it was not put in the RTL. The pads take
4.33 of the 4.70 ns (board driver 0.25, tck pad 0.83, tdo pad into 3 pF
3.25), which leaves 0.37 ns for the register, and the kit's fastest
falling-edge register path is 0.50 ns. TDO stays open with -0.124 ns.

What is left
------------

* The clock tree at global route: long clock nets inside one side of the
  column still read up to 1.45 ns slower than the tree builder's estimate.
  The tree needs balancing against global-route parasitics (for example the
  lift step repeated after a global route), or clock nets that the router
  does not detour.
* The route stage with the twins, then the ECO and finishing stages and a
  full sign-off, on the gated RTL.
* The ECO's repairs: buffers sized for the wire they will drive.
* The power figures on the final netlist of a complete run.
