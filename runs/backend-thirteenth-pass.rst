Thirteenth back-end pass
========================

This pass set out to make release 1.1 and did not: the clean run of its
flow (run rc5, ``make signoff`` from a clean clone of commit 9c19a54 on
8 threads) missed register setup, clk_core skew and cell area and failed
sign-off's scan-mode port skew and the own keep-out check, so no release
run was made and tag ``v1.0`` stands. It changed the clock tree
stage (the egress divider apart, a fine pass of leaf lifts, clock twins
with their own copy of a lift's delay cells), the floorplan (blocked
pockets beside the narrower SRAMs, a margin at the keep-out), the route
stage (electrical repairs legalized and routed afresh, delay cells kept
from every repair but hold, setup sizing on the extracted wires), the
clock report and the pending row's key. RTL
(2ef5dd0), outline, pads, limits and testbench are unchanged.

Runs
----

All on this machine, 8 threads unless named.

* sb, sc, sd (4 threads): the tree and hold stages of trial flows, all
  from one scan-inserted database (main's flow of bcdcb4e, built afresh on
  8 threads). sb widened the scan reorder's arrival window; sc narrowed the
  lift window; sd added the fine pass.
* rb-1: a session on the hold stages' database that removed placement's
  repair buffers and repaired again.
* rc2: ``make signoff`` from a clean clone of 89707d9; stopped in the
  route stage with GRT-0183.
* gr: rc2's hold-stage database through the route stage of 6c8d656;
  stopped with GRT-0183 on the same net.
* rc4: ``make signoff`` from a clean clone of 3545403, routed clean with
  0 router and 0 antenna violations, stopped by hand in finishing once its
  route report showed setup at -0.630 ns; the clock report, hold-cell and
  area reports were run on its routed database.
* rc5: ``make signoff`` from a clean clone of 9c19a54: every stage to the
  sealed, filled GDS, the sign-off run with ``--record`` and the own
  checks. Its figures are below.
* ecos: a session on rc5's routed database that sized up cells on the
  failing setup paths.
* eco: rc5's hold-stage database through the route stage with the ECO
  round's setup sizing (commit 4d28ca1).
* dv: rc5's scan-inserted database through the tree and hold stages of
  4d28ca1, then (as dw) its route and finishing stages, and ``signoff run
  --only slack,clocks,electrical`` on its final database.
* fp: the floorplan with the keep-out margin, to placement, and the
  floorplan check.
* pending-test: ``signoff run --only slack`` on rc5's build with the
  pending row keyed on the output setup items at the slow corner.

Changes
-------

* Egress divider (``flow/cts.tcl``). u_clkrst.divide_q's output is
  eg_clk_div's source, so its clock pin is where eg_clk_div branches from
  clk_core. The leaf lifts leave it out, and it is lifted on its own only
  as far as brings eg_clk_div's registers to clk_core's mean (that balance
  asked for no delay cell on any run of this pass). On c2 the lift rule had
  given it three delay cells and the divided registers came 2.3 ns after
  clk_core's mean; on rc5 they come 0.37 ns after it (4.726 against
  4.352 ns, func, slow), and c2's -0.568 ns crossing from eg_clk_div to
  clk_core is not among rc5's or dw's misses (on dw, whose divider has one
  delay cell for the scan-mode port skew, every register path meets setup
  at sign-off).
  Hold cells after the hold stages fell from 837 (t-h, c2's flow) to 777
  with this change alone.
* Fine pass (``flow/cts.tcl``). After the two lift passes, each leaf whose
  earliest register is still more than 0.65 ns ahead of its clock's latest
  gets one buffer stage where its own latest stays 0.25 ns inside. On sd
  it took clk_core's spread at the tree stage from 0.841 to 0.767 ns, for
  202 buffers and about 3,600 um2.
* Clock report (``scripts/clocks``). The divider's register has a row of
  its own, and below it clk_core's skew with the divider counted as a
  register. The register row leaves it out.
* Pockets (``flow/floorplan.tcl``). Hard placement blockages cover every
  stretch of a macro row's height, across the column, that no macro
  covers: beside u_link and u_free, between them, and beside u_grantq. On
  rc2 those pockets held 2,294 cells whose nets crossed the SRAMs
  sideways, and the global router stopped with GRT-0183 (heap underflow in
  its 3D maze) on such a net, as run c1 had: a buffer of the electrical
  repair 3.5 um west of u_link, ahead of a net into the channel between
  u_link and u_free. Run gr showed that a fresh global route after
  legalizing stops on the same net. With the pockets blocked, rc4 and rc5
  routed globally with no error and no overflow; placement's setup on
  ideal clocks went from +0.350 to +0.198 ns.
* Route stage (``flow/route.tcl``). The electrical repairs at global route
  run without the incremental router, legalize their cells and route the
  whole design afresh (after GRT-0183 the router's state was broken: a
  fresh route in the same session stopped with GRT-0171). The timing
  repairs keep the incremental router. Delay cells are kept from every
  repair at global route but the hold repair: on rc4 those repairs had left
  153 of their buffers as sg13g2_dlygate4sd3_1 (1.41 ns into 0.2 pF), three
  of them on the path that missed by 0.630 ns.
* ECO round (``flow/eco_edits.tcl``, after rc5). Setup on the extracted
  wires by sizing up alone, before the last hold repair. In session ecos
  on rc5's routed database it sized 11 cells and took every register path
  from -0.246 to +0.31 ns or more (tdo alone stays short). In the route
  stage (trial eco, rc5's hold-stage database) it sized 8 cells and left
  the registers at +0.135 ns in the flow's extraction, tdo at -0.090 ns.

* After rc5 (``flow/clock_fix.tcl``, ``flow/cts.tcl``,
  ``flow/floorplan.tcl``, ``signoff/pending``). A twin of a clock buffer
  that stands behind a leaf lift (the fanout and far-sink twins) gets its
  own copy of the lift's delay cells from the lift's source net, placed
  with it, so that no delay cell drives the wire out to a twin. The
  divider is lifted to within 1.1 ns of clk_core's mean (a delay cell on
  its leaf counted at 0.7 ns), for sign-off's scan-mode port skew. The
  keep-out's placement blockage reaches 1 um past its west and south
  edges. The pending row is keyed on
  ``skagit_chip:slack:output_setup/*/slow_1p08V_125C``. Sign-off has one
  slack item for each kind, mode and corner, and each output setup item
  holds every output port, so the row covers the output setup of every
  output at the slow corner in every mode, not tdo's alone. A setup miss
  there on eg_valid, eg_sos, eg_data, eg_clk, ing_xoff, spi_miso or irq_n
  would read OPEN, not FAIL, and each run record therefore lists the
  failing endpoints of those items (see "Verdicts of rc5"). The row's
  figure is rc5's. On
  trial dv (rc5's scan-inserted database, the tree stage of 4d28ca1):
  clk_core's register spread at the tree stage 0.757 ns (0.880 on rc5),
  the divider one delay cell, at 3.41 ns against a mean of 4.37 ns, and
  eg_clk_div's registers 1.15 ns after clk_core's; 675 hold cells after the
  hold stages (rc5: 775). Its route and finishing stages (dw, with the ECO
  round's setup sizing; the floorplan is rc5's, without the keep-out
  margin) routed with 0 router and 0 antenna violations and 777,278 um2
  of cells; the ECO round sized 9 cells and took the registers from
  -0.079 to +0.327 ns in the flow's extraction. On its final database
  ``signoff run --only slack,clocks,electrical`` passed clocks (30 of 30)
  and electrical (28 of 28), and slack was open on tdo alone (60 of 63;
  tdo -0.094 ns): register setup +0.092 ns at the slow corner
  (u_frag.segment_read_flow[0] to u_frag.backlog[47]), hold +0.015 ns
  (scan, slow, ing_data[7]). ``make clock-report`` (func, slow): clk_core's
  registers 3.964 to 4.842 ns, skew 0.877 ns; with the divider's register
  (3.422 ns) 1.420 ns; eg_clk_div's registers at a mean of 5.409 ns.
  ``make hold-cells``: 779 cells, 60 chains on scan shift paths.

Results of rc5
--------------

``make signoff`` from a clean clone of 9c19a54 into an empty build
folder, 8 threads. Stage times: synthesis 19 s, floorplan and power grid
9 s, placement 2 min 7 s, spreading 2 min 39 s, scan insertion 18 s,
clock tree 4 min 5 s, hold stages 69 s, route 34 min 35 s (its ECO round
included), finishing 11 min 21 s.

==========================================  =================  ================  ================  =================
figure                                      r1 (release 1.0)   c2                rc5               1.1 target
==========================================  =================  ================  ================  =================
full-load standard-cell power, typical      14.532 mW          12.287 mW         12.247 mW         13.0 mW
idle                                        2.124 mW (14.6%)   1.549 mW (12.6%)  1.539 mW (12.6%)  1.7 mW, 13%
quarter load, share                         39.2%              38.3%             38.2%             38.5%
clk_core skew at the registers, func, slow  1.378 ns           1.016 ns          1.166 ns          1.0 ns
the same with the divider counted           not reported       not reported      2.349 ns
hold cells after routing                    1,849              912               744               900
chains of them on scan shift paths          not counted        68                61                300
cell area after routing                     825,069 um2        775,781 um2       776,543 um2       770,000 um2
register setup, slow                        +0.310 ns          -0.568 ns (flow)  -0.640 ns         +0.15 ns
tdo setup, slow                             -0.126 ns          -0.090 ns (flow)  -0.094 ns         open
sign-off                                    28 pass, tdo open  not run           FAIL: clocks      28 pass, tdo open
==========================================  =================  ================  ================  =================

Power figures are estimates (zero-delay simulation at the typical
corner, ``make power-ratio`` on the final netlist and extraction). Skew is
``make clock-report`` on the final database and extraction. Hold cells are
``make hold-cells`` on the final database (744 cells in 552 chains: in
func, 182 behind clock skew over 0.2 ns, 172 on SRAM input pins, 168 on
short paths, 132 on input ports, 61 on scan shift paths). Area is the
route stage's figure, which ``make area-report`` splits by class: scan
flops 382,875 um2, synthesized logic 169,636, placement's repair buffers
41,559 (4,930 cells), the route stage's wire buffers 36,633 (2,097),
the tree builder's buffers 51,894 (2,114), lift cells 13,231 (853: 332
delay cells, the fine pass's buffers and the lifts' leaf buffers), hold
cells 12,140 (744), SRAM antenna diodes 14,392 (2,644).

.. image:: rc5.png
   :width: 400
   :alt: rc5's final database

rc5's final database (``build/flow/final.png``): the pockets beside
u_link and u_free, and between them, are empty of cells.

Verdicts of rc5
---------------

The sign-off run (``--record``, in rc5's clone; ``runs/signoff.csv`` in
this repository stays release 1.0's)::

  SIGNOFF FAIL skagit_chip (not signed off): 27 passed; failed: clocks;
  open: slack; not applicable: frozen, rebuilt, levels, faults, record

* clocks, 29 of 30: port skew in scan mode, slow corner: the divider's
  register u_clkrst.divide_q at 2.714 ns against a mean of 4.374 ns over
  6,025 clk_core registers, 1.660 ns against 1.2 ns. In scan mode the
  divider is one more clk_core register, and the change that left it
  unlifted broke this.
* slack, 58 of 63: register setup at the slow corner in func and bist,
  -0.640 ns (u_mbist_g2.active to u_frag.backlog[833]), 265 of 13,857
  endpoints, -56.28 ns in all; tdo's output setup -0.094 ns in all three
  modes. Hold, recovery and removal pass in every mode and corner (worst
  hold +0.054 ns). The check read OPEN because the pending row was keyed on
  the whole slack check. With the row keyed on the output setup items at
  the slow corner, ``signoff run --only slack`` on rc5's build reads FAIL
  for the register setup and OPEN for those items.
* Failing endpoints of the output setup items at the slow corner, as this
  record's lines give them (the slack report's full list is not copied
  here):

  =================================  ========  =========
  item                               endpoint  slack
  =================================  ========  =========
  output_setup/func/slow_1p08V_125C  tdo       -0.094 ns
  output_setup/scan/slow_1p08V_125C  tdo       -0.094 ns
  output_setup/bist/slow_1p08V_125C  tdo       -0.094 ns
  =================================  ========  =========

  These are the three failing items besides the two of register setup
  (58 of 63 pass). On dw they are the only failing items (60 of 63), with
  tdo at -0.094 ns.
* Passed: lock, design, size, structure, placement, antenna, crossings
  (16 of 16), bench (17 of 17), equiv, grid, parasitics, electrical
  (28 of 28), corners, coverage, constrained, sdc, exceptions, gatesim
  (24 of 24), power, macros, ir, routing, mutants, rtl, lvs (27 of 27),
  drc and goals: the pockets and the route stage's changes keep the
  layout DRC- and LVS-clean.

``make signoff`` took 1 h 50 min and ended "failed: signoff
check-keepout". Every other own check passed and every bad input failed
as it must: scan shift through the four chains, the scan reorder's and
the floorplan's bad inputs, four-state reset on the RTL and the netlist,
power ratios (full load 12.247 mW, quarter load 4.680 mW or 38.2%, idle
1.539 mW or 12.6%; estimates), clock-gate coverage 97.46%, BIST log (all
nine memories PASS, the stuck bit found), bench monitors, the
fragmenter's unit bench, hold cells and the area report. check-keepout
found scan flops placed flush with the keep-out's west edge, whose
NWell and pSD reach up to 0.24 um into it (10 pSD and 5 NWell shapes); the floorplan's
placement blockage now reaches 1 um past the keep-out's west and south
edges (trial fp: the floorplan check passes on the placement).

The worst sign-off path is launched through a lift: u_mbist_g2.active's
leaf has one delay cell, and a far-sink twin added after the lifts hangs
on that delay cell's output, which then drives 58 fF to the twin:
0.87 ns where 0.55 was counted, so the register launches at 5.07 ns,
the latest of clk_core. The capture at u_frag.backlog[833] is at
4.23 ns. The flow's own extraction (nominal RC) read the route stage's
worst register path at -0.246 ns; sign-off reads maximum RC (the
nominal capacitance times 1.12), to which a delay cell driving a long
wire is most sensitive.

Causes found on rc5
-------------------

* Setup. The route stage's extraction put u_frag.segment_read_flow[1] to
  u_frag.backlog[239] at -0.246 ns, through a fanout tree of sg13g2_buf_1
  repeaters that placement's repair had built, launched at 4.38 ns and
  captured at 3.96 ns. Its ECO round repaired hold and electrical limits
  on the extracted wires but not setup. Session ecos sized up 11 cells and
  met every register path with +0.31 ns or more; the ECO round now does
  this (see Changes).
* Skew. 99% of clk_core's 5,122 registers arrive between 3.915 and
  4.712 ns (func, slow, final extraction); the latest, flow_backlog[3] and
  flow_backlog[15], at 5.053 and 5.080 ns, set the spread at 1.166 ns
  (0.880 ns at the tree stage). flow_backlog[15]'s leaf got one delay cell (0.70 ns where
  0.55 was counted, since it drives a far-sink twin placed after the
  lifts), and that twin adds 0.30 ns. The lift's check that a leaf stays
  inside the clock's latest is made before the far-sink twins and before
  routing. Also seen: the clk_core root buffer beside its pad is a
  sg13g2_buf_4 driving 0.28 pF (0.33 ns, and 0.57 ns through the buffer after it), because
  ``flow_size_clock_buffers`` sizes on pin loads from its second pass
  (found on c2, not yet changed).
* Area. The lifts and the fine pass hold 13,231 um2 (7,341 on c2), and the
  route stage's wire buffers 36,633 um2 (25,663 on r1), many of them on
  the scan chain's hops, whose Q-to-SCD wire the reorder doubles (172 to
  362 mm on rc5). Widening the reorder's arrival window (sb) shortened it
  by 12% only and raised the late shift steps from 6 to 182. Removing
  placement's repair buffers and repairing again (rb-1) added 37,000 um2
  instead of saving any.

Still open
----------

* On dw, the flow of 4d28ca1 without the keep-out margin, sign-off's slack
  is open on tdo alone and skew is 0.877 ns, but register setup is
  +0.092 ns against the release's +0.15 ns, and area 777,278 um2. The ECO
  round sizes to a margin of 0.3 ns on the flow's nominal extraction,
  which sign-off read 0.235 ns lower on dw: the margin, or an extraction
  at maximum RC in the ECO round, is the next change.
* Release 1.1 is not made: rc5 missed register setup (-0.640 ns at
  sign-off), clk_core skew (1.166 ns against 1.0 ns), cell area (776,543
  against 770,000 um2), and failed sign-off's scan-mode port skew and the
  own keep-out check. Its power (12.247 mW; idle 12.6%, quarter load
  38.2%), hold cells (744, 61 chains on scan shift paths), DRC and LVS
  met their targets. The changes after rc5 (twins with their lift's delay
  cells, the divider's limit, the ECO round's setup sizing, the keep-out
  margin) have not been through a clean ``make signoff``; that run, then
  the release steps, come next.
* Skew: beyond the twins, a lift's count is still checked before routing
  with 0.55 ns a delay cell, and ``flow_size_clock_buffers`` still sizes
  on pin loads from its second pass (clk_core's root buffer a buf_4 on
  0.28 pF). Attempts so far: c2 (lifts against the latest register,
  1.016 ns), sc (lift window 0.65 ns, 1.279 ns at the tree stage), rc5
  (fine pass, 1.166 ns); dw (twins with their lift's delay cells) met it
  at 0.877 ns on a trial run, not yet a clean one.
* Area: 6,543 um2 over after three attempts (c2's tree and power
  recovery, which gave 775,781 um2; rb-1, which added 37,000 um2; sb,
  which shortened the scan hops by 12% only). The lifts (13,231 um2) and
  the route stage's wire buffers (36,633 um2) are what is left to work on.
* Sign-off reads maximum RC (nominal capacitance times 1.12) and the
  flow's routed timing nominal RC: the route stage's figures should be
  read with that margin.
* TDO stays the one pending row (-0.094 ns at the slow corner on rc5,
  -0.126 ns on release 1.0). The row covers the output setup of every
  output at the slow corner, because sign-off's items cannot name one
  port, so a new miss on another output shows only in the failing
  endpoints that each run record lists.
