Ninth back-end pass
===================

This pass took the open sign-off classes of full-4 to where they arise:
the SRAM outputs' capacitance to the placement of their capture registers,
the ingress port skew to the clock structure of the port registers, and the
idle power to the ungated clock trunk. Run v1 is ``make signoff`` on 8
threads of commit fe8907c (flow of 65c38fe and 880b721), with the
synthesis, floorplan, power grid and placement databases of run base, a
rebuild of 98515e7 on this machine whose stage inputs up to placement are
the same; every later stage ran anew.

Capture registers at the SRAM pins
----------------------------------

The plan registers every macro output in a register at its pin, and the
channel relief keeps a 25 um band under each macro for them, but the placer
drew some capture registers hundreds of microns towards their loads, and the
first placement's repair had already buffered those long wires. On full-4
18 SRAM outputs drove up to 101.9 fF against 64 fF once routed.

The spread stage now removes those buffers, packs each output's capture
register into the band row nearest its pin, holds the 448 registers while
the rest is placed again around them, and releases them once the placement
is legal. The 18 ingress port registers go the same way into one group at
the west edge, level with the ing_clk pad.

=====================================  ===============  ===============
spread stage                           base             v1
=====================================  ===============  ===============
SRAM output nets, mean / worst HPWL    166.6 / 361 um   14.5 / 20 um
setup WNS (placement wires, ideal)     -0.604 ns        +0.222 ns
setup TNS                              -107.9 ns        0
cells in the channels                  61,613 um2       72,449 um2
=====================================  ===============  ===============

The shorter read wires are what gave the spread stage its setup: the worst
paths of base ran from buffered capture registers far from their banks.

Ingress port registers and the ungated trunk
--------------------------------------------

The tree builder gave beat_sof and beat_valid, each alone behind its own
clock gate, two stages fewer than beat_data. The clock tree stage now builds
the port registers' clock by hand once the trees are built: one
sg13g2_buf_8 feeds the three gates, and below each gate a sg13g2_buf_8 drives
sg13g2_buf_4 leaves of at most eight registers. The early-leaf lift treats
the four port leaves as one (one delay cell each). At the clock tree stage
the 18 registers' arrivals lay between 4.403 and 4.508 ns (global-route
wires, slow corner), 0.105 ns apart, where full-4 had 0.594 ns of skew.

The stage also sizes the tree builder's ungated sg13g2_buf_16 buffers to
their load (40 made sg13g2_buf_4 or sg13g2_buf_8 on the global route's
wires) and twins 11 leaves whose far sinks slewed over 0.13 ns, and the
route stage repairs capacitance and slew again after its hold repair.

ECO
---

The ECO stage's keep rule dropped its rerouted design again::

  routed:   setup -0.124 ns (+0.400 ns but tdo), hold -0.418 ns,
            51 capacitance and 28 slew misses (this session's limits)
  rerouted: 0 router and 0 antenna violations, 185 cells changed,
            setup -0.611 ns, hold -0.130 ns, 60 capacitance and
            216 slew misses
  kept routed

The ECO removes every signal wire and routes the whole design again, and
the new routes, not the 185 edits, move the figures: on eco-1 and here the
rerouted design is worse than the routed one in setup and slew. The last
hold repair on extracted wires that the hold-cell work calls for therefore
needs an incremental reroute of the changed nets, which the record of
route-2 found broken in this router, or a place in the route stage itself.

Sign-off of run v1
------------------

The full ``signoff run --record`` on v1's final database (8 jobs) and the
own checks of ``make signoff``, which ran beside it on 4 threads rather than
after it, gave:

=====================================  ======================  ======================
item                                   full-4                  v1
=====================================  ======================  ======================
SRAM outputs over capacitance          18 (worst 101.9 fF)     0
other capacitance misses               0                       1 (place23986, 432.9 fF)
slew misses, slow corner               9 (BIST enables 1.73)   7 (SRAM inputs to 0.874)
fanout misses                          0                       3 clock buffers (10, 9)
ing_clk port skew                      0.594 ns (open)         met, clocks passes
clock-pin slew, typical                209 ps on 2 pins        met
tdo output setup, slow                 -0.126 ns               -0.126 ns
chain-head scan input setup, func      met                     -1.767 ns (4 paths)
rst_n removal in scan, fast            met                     -0.299 ns (47 pins)
register setup and hold                met                     met
idle / 25% power (estimates)           15.05% / 39.5%          14.2% / 39.1%
full-load standard-cell power          14.800 mW               14.652 mW
hold cells                             6,245                   6,208
cell area after routing                893,155 um2             895,241 um2
=====================================  ======================  ======================

The verdict was ``SIGNOFF FAIL``: 26 checks passed, among them DRC (863
KLayout rules and density, 4,500 s), LVS, routing, antenna, gatesim (24 of
24), mutants, IR drop (0.151% on VDD) and the outline goal; slack and
electrical were open. The clocks check passed every item; it reports FAIL only because the pending
list still carried its row, which the run's rule is to remove. The SRAM
outputs, the port skew, the clock-pin slew and the idle power ratio are
closed where they arose.

With the pending list brought up to date (commit 58d0778), ``signoff run
--only slack,clocks,electrical`` on the same database gave clocks PASS (30
of 30 items) and slack and electrical OPEN, every failing item under its
row.

Three misses are new, and each has its cause in this pass:

* The far-sink twins are made after the tree's fanout twins, and each is a
  new sink on its parent's net, which then drives 9 or 10 sinks. The fanout
  twins must run last.
* The ingress data bits' hold repair put 11 hold cells on ing_data[3]
  ahead of the split to the chain head u_ingress.frame_data[46], whose SCD
  pin is timed in func and bist although scan_en holds it unused there.
  full-4 met this path, and how its hold cells lay was not read. The chain heads need their
  own branch from the pad, or the scan inputs' path to them a written
  exception with its proof.
* rst_n reaches the flops directly in scan mode, and its removal at the
  fast corner is covered only by the ECO's session, whose result was
  dropped. The route stage must repair it.

The one capacitance miss is a buffer of the placement stage's repair that
detailed routing left on a 433 fF net, with its load slewing 2.8 ns.

Hold cells by cause
-------------------

``make hold-cells`` on the routed databases of base (full-4's flow) and v1,
with their extraction, fast corner:

=====================================  ========  ========
cause, func mode                       base      v1
=====================================  ========  ========
scan shift path (into an SCD pin)      4,932     4,854
clock skew over 0.2 ns                 554       584
short path, skew 0.2 ns or less        348       331
input port                             147       151
SRAM input pin                         101       93
no timed path                          12        11
all                                    6,245     6,208
=====================================  ========  ========

Four in five hold cells sit on scan shift paths. The route stage times them
in its functional session with scan_en free, at both corners and with
0.2 ns of margin, where sign-off times them only in scan mode, at 40 ns.
Read at the fast corner on the extraction, the slack of 5,073 of v1's
cells' chains would have met hold without them; the slow corner was not
read this way. The next step is to hold the shift paths out of the route
stage's functional repair and repair them in a scan-mode session, with the
margin lowered for both.

Own checks
----------

Every own check passed on v1's final netlist except ``check-keepout``:
scan shift through all four chains, the four-state reset check on the RTL and
on the final netlist, the power ratios, clock-gate coverage (97.46%), the
final floorplan check, the BIST log (all nine memories PASS; with a stuck
bit in bank 2, FAIL for bank 2 alone), the bench monitors and the
fragmenter's unit bench (its release FIFO full in 1,312 cycles), and each
check's bad input failed. ``check-keepout`` found no fill and no Metal1 to
Metal5 shape in the keep-out (the finishing stage removed 14,988 kit fill
cells from it), but 159 pSD and 79 NWell shapes of the sg13g2_fill_1 cells
that abut its west edge reach up to 0.55 um into it. The keep-out's
placement blockage needs a margin for the cells' well overhang.

The BIST log's four-state simulation showed a weakness that no output shows:
read_q and bist_en_q in the SRAM wrappers have no reset and load only when
their input changes, so with the kit's cell models they stay unknown, and so
do the capture registers and FAIL bits behind them, until a BIST run or a
read sets them. ``make bist-log`` therefore starts every register at a fixed
value and says so in its log. The RTL is frozen, and this is listed here
rather than changed.

What is left
------------

* Fanout twins after the far-sink twins, in the clock tree stage.
* The chain heads' scan inputs and rst_n's scan-mode removal, in the
  stages that cause them.
* The shift-path hold cells, by mode in the route stage, and the ECO's
  whole-design reroute, which has now twice been worse than the routed
  design it started from.
* A margin on the keep-out's placement blockage.
* The power ratios meet their limits, but not yet the margins aimed at
  (idle 14.2% against 14%, 25% load 39.1% against 38%). Idle power fell by
  0.14 mW from full-4, with the 40 smaller trunk buffers among the changes.
