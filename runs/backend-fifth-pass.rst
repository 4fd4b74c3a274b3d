Fifth back-end pass
===================

The fourth pass stopped at the route stage's global-route gate: the clock
tree's branches came out up to 2 ns slower at global route than the tree
builder had estimated, so hold and setup repairs made before routing were
made against the wrong clock arrivals. This pass measured where the extra
latency sits, changed the clock tree stage twice, and took the gated RTL of
2ef5dd0 through routing (run route-s). All runs here started from an empty
``build/`` on a new machine, at the same synthesis (28,375 cells) and
floorplan (2249 x 3149 um) as run full-2.

Run grt-1: the tree timed on a global route
--------------------------------------------

The clock tree stage of fba99fc routes the design globally once the tree is
built, and from there reads clock arrivals and repairs setup on the global
route's wires: the leaf lift, the leaf drivers, the egress delay cells and
the setup repair. Run grt-1 is that stage without the split by side below
(8 threads). Its first attempt stopped in the setup repair with EST-0104
(inconsistent parasitics state): edits made through the database leave nets
marked stale, which a global-route estimate does not clear; a placement
estimate ahead of it does, and the stage then ran::

  clock lift: clk_core mean arrival 4.14 ns
  clock lift: 66 leaves, 74 delay cells, 0 topped up
  before repair: setup -6.243 ns, hold -4.302 ns
  after repair:  setup -0.205 ns (tdo), hold -4.298 ns

The worst setup path before repair is a data net with 5.6 ns of slew, which
the electrical repair removes. The clock side is the finding: the tree
builder puts each level's buffer at the middle of its sinks, and for the core
clock that is the macro column. Its second-level buffer
``clkbuf_1_1_0_clock_root_clk_core_net`` stood at (1105, 1474) um, in a
channel between two SRAMs, and drove seven sinks on both sides over 0.64 pF.
At the leaf buffer it feeds, west of the column:

=======================  ==================  ===========
                         placement estimate  global route
=======================  ==================  ===========
arrival at the input     1.60 ns             2.47 ns
slew at the input        0.48 ns             1.22 ns
=======================  ==================  ===========

The hold stage on global-route parasitics found 2,565 hold endpoints (TNS
-945.6 ns) and was stopped.

Run grt-2: the core clock split by side
---------------------------------------

The core clock's root buffer now drives one sg13g2_buf_16 on each side of the
column, placed at the median of that side's sinks (63 west, 27 east), and
the tree is built below each. Run grt-2 is the same stage with the split, on
4 threads; its figures before repair equal those of the 8-thread stage of
route-s below:

====================================  ==========  ==========
figure                                grt-1       grt-2
====================================  ==========  ==========
clk_core mean arrival (global route)  4.14 ns     3.82 ns
lifted leaves, delay cells            66, 74      46, 48
setup before repair                   -6.243 ns   -5.244 ns
setup after the stage's repair        -0.205 ns   -0.205 ns
hold endpoints at the hold stage      2,565       1,444
hold TNS there                        -945.6 ns   -265.8 ns
====================================  ==========  ==========

On grt-2's clock tree database, every register's clock arrival was read
once with placement parasitics and once after a global route. The arrivals
grow by 0.39 ns on average, from 0.00 to 0.86 ns, and 89% of the 6,137
registers lie within 0.25 ns of that mean; on full-2 the growth ran from 0 to
2 ns, with 1,539 registers at 1.5 ns.

Hold repair on the global route, tried and dropped
--------------------------------------------------

grt-2's hold stage also ran its repair on global-route parasitics. After
about 15 minutes the repair had inserted 16 buffers and resized 14 cells,
left hold at -2.661 ns (TNS -38.2 ns, RSZ-0064: unable to repair all hold checks
within margin) on the ingress data inputs, and the incremental global route
that followed stopped with GRT-0116 (congestion). With the arrivals now
within about 0.25 ns of the estimate, the hold stages stay on placement
parasitics, where the repair took 113 s: 1,537 hold cells, hold +0.050 ns,
setup -0.194 ns.

Run route-s
-----------

Run route-s is the flow of fba99fc on 8 threads from an empty ``build/``.

=============  ======  ==============================================
stage          time    result
=============  ======  ==============================================
place          290 s   54.7% utilization
spread         304 s
dft             27 s   four chains
cts            569 s   2 side buffers, lift of 46 leaves (48 cells),
                       setup -0.205 ns (tdo) on global-route wires
hold           113 s   1,537 hold cells, hold +0.050 ns
scan_hold      205 s   1,755 hold cells, 15 chain-head delay cells
=============  ======  ==============================================

The route stage's global route, before and after its repairs::

  global route: setup -2.459 ns, hold -0.144 ns
  ... repair_design: 130 slew, 65 fanout and 25 capacitance violations,
      214 buffers in 177 nets; setup repair to -0.205 ns (tdo),
      124 hold endpoints, 94 hold cells
  global route after repair: setup -0.205 ns, hold 0.045 ns

On full-2 the same lines read -3.908 and -2.391 ns before repair and
-2.078 and -0.505 ns after it. Only the TDO output misses, by the 0.2 ns
that the pads leave (record "Fourth back-end pass", section "TDO").

Detailed routing ended with no violations after about 25 minutes, antenna
repair with none, and the stage took 43 minutes in all. On the flow's own
extraction at the slow corner:

=============================  ===========  ===================================
figure                         route-s      where
=============================  ===========  ===================================
setup WNS                      -0.124 ns    tdo output
setup TNS                      -0.697 ns    tdo and u_frag's backlog update
                                            (-0.10 ns)
hold WNS, slow corner          -0.158 ns    bank 3's SRAM inputs
standard-cell area             806,978 um2
router, antenna violations     0, 0
=============================  ===========  ===================================

The ECO stage then repaired the extracted design (299 slew, 18 fanout and
114 capacitance violations against the flow's limits of 1 ns and 0.3 pF,
154 buffers and 241 resized cells, 10 cells upsized for setup, 110 hold
cells) and routed it again in full: no router violations, one antenna
violation, setup -1.046 ns and hold -0.729 ns. Its guard kept the routed
database, so the final database is the route stage's, and the ECO changed
nothing. The whole-design reroute has now made timing worse in every run.

Finishing and sign-off
----------------------

The finishing stage and the full ``signoff run`` (6 jobs, 68 minutes, most
of it DRC) ran on a copy of the build, on the ECO stage's database, while the
build itself finished too. Both finishing stages (4 and 8 threads) wrote the
same netlist, DEF and SPEF (the SPEF apart from its date line) and a GDS of
the same size. Sign-off's verdict was FAIL: 25 checks passed, slack, clocks
and electrical were open, and two failed only on what had changed since
full-1:

* drc: every rule passed on route-s's GDS, and the check failed because the
  pending row for DRC no longer matched a miss. The row is removed. On full-1
  GFil.d and the Metal2 and Metal3 density windows over the SRAM column had
  failed; the fill of 7ca13ff cleared them on route-b, where its Metal3
  top-up was off the 5 nm grid, and with the top-up from the global origin
  (16527d0) route-s passes all of them.
* record: the figures recorded from full-1 (setup -2.687 ns, hold
  -1.216 ns, 41.1 mW) differed from route-s's. A second run of the checks
  that give the figures wrote route-s's with ``--record`` (run rec).

The picture ``runs/route-s.png`` is the finishing stage's picture of the
final database, reduced to 900 pixels wide with ImageMagick's ``convert``.

The open items, slow corner unless noted:

=================================  ===========  ===============================
item                               route-s      path or pins
=================================  ===========  ===============================
setup, func and bist               -2.439 ns    ing_data[3] to chain 3's first
                                                flop (SCD), 107 endpoints
setup, func, scan-data paths cut   -0.421 ns    u_frag.commit_read_flow[3] to
(diagnostic)                                    u_frag.backlog[218], 105
hold, func                         -0.151 ns    bank 3's SRAM data inputs, 23
hold, func, typical and fast       -0.077 ns,   BIST addresses into the SRAMs
                                   -0.051 ns
hold, scan, slow and fast          -0.018 ns,   chain 0's first flop and a
                                   -0.036 ns    bank register, 6
output setup, tdo                  -0.126 ns    every mode
clock-pin slew, typical            153.8 ps     3 of 6,137 pins (150 ps)
ing_clk port skew                  0.579 ns     2 of 21 registers (0.5 ns)
capacitance                        71 pins      SRAM A_DOUT up to 160 fF
                                                (64 fF)
slew                               32 pins      SRAM BIST data inputs up to
                                                2.70 ns (0.595 ns)
=================================  ===========  ===============================

Against full-1 (setup -2.687 ns on 172 endpoints, hold -0.688 ns, scan hold
-1.216 ns, 41 clock pins over 150 ps, scan port skew 1.258 ns, 117
capacitance and 107 slew misses) every figure is better, and scan port skew
now passes.

The worst setup path is not a functional one. The scan input ing_data[3]
feeds the ingress registers' D pins through five hold cells, which the hold
stage bought for the functional input hold, and chain 3's first flop,
u_frag.remain[184] on clk_core, hangs on the same net behind its three
chain-head delay cells. In func and bist that flop takes D, but the timer
checks SCD too, and the path is bounded as an ingress crossing to one core
period (11.85 ns arrival against 9.42 ns). Two exceptions were tried on the
same database in diagnostic sign-off runs and neither was kept:

* a false path from ing_data[0] to ing_data[3] to every SCD pin (run sdc-1)
  removed the miss, but the crossings check then took those ports as
  asynchronous and failed on 4 unlisted crossings into u_ingress.beat_data;
* a false path to every SCD pin in func and bist (run sdc-2) passed
  crossings, but the constrained check failed: the scan chains cross between
  ing_clk and clk_core registers, and a false path overrides the crossings'
  bounds.

The constraints are unchanged. The path has two bounds that pull apart. The
functional input hold of the ingress registers needs each ing_data input
delayed past ing_clk's latency (5 to 7 hold cells per input), scan hold at
each chain's first flop needs its scan input delayed past the scan clock's
latency with 1 ns of margin (3 or 4 chain-head delay cells, placed after the
hold cells), and in func and bist the same wire, launched 4.5 ns after
ing_clk by the ingress input budget, must still meet its capture. Chain 3
starts at a clk_core register and is bounded at one core period (-2.439 ns);
chains 0 to 2 start at ingress registers, timed within ing_clk, and chain 2
misses there too, by 0.146 ns (7 hold cells and 4 head delays). A fix, not
tried: start every chain at an ingress register, and take the chain-head
delay cells from the pad's own net rather than after the functional hold
cells.

The functional worst, -0.421 ns, is a register whose clock the lift delayed by 0.75 ns driving
166 fF from a sg13g2_sdfrbpq_1, which is what the ECO's setup sizing is
for; its reroute was discarded.

Own checks
----------

``make`` targets on the build, in the order ``make signoff`` runs them:

==========================  ======  ==============================================
check                       result  figure
==========================  ======  ==============================================
scan-shift                  pass    all four chains shift on the final netlist
scan-shift-bad              pass    fails with a cut chain, as it must
check-scan-chains-bad       fail    see below; passes after the fix
check-final                 fail    see below; passes after the fix
check-floorplan-bad         pass
xcheck, xcheck-bad          pass
power-ratio                 fail    idle 15.2%, 25% load 39.6% of 14.558 mW
power-ratio-bad             pass
gate-coverage               pass    97.46% of 6,137 flops
gate-coverage-bad           pass
==========================  ======  ==============================================

The chain walk in the floorplan check followed at most eight buffers or
delay cells in front of a scan-data pin, and chains 1 and 2 start behind
more (the hold cells of their scan input and the chain-head delay cells),
so the check read them as 0 flops long while the shift simulation passed
through them. The walk now goes 32 cells deep, and both checks pass on
route-s's database: 1507, 1506, 1506 and 1506 flops. The check also traces
every scan flop's SCE back to the scan_en pad through buffers and delay
cells (6,025 of 6,025), and a new bad case with one SCE moved to a net of
its own fails it (``make check-scan-enable-bad``).

Running the checks also showed that ``make`` ran the ECO stage again: the
stage copies the routed database when it keeps it, the copy keeps the
source's date, older than the stage's stamp, and ``make`` took it as stale.
The ECO stage now dates its copy when it writes it.

Power
-----

On route-s's final netlist and SPEF at the typical corner (estimates):

==========  =========  ======  =========
run         stdcell    ratio   limit
==========  =========  ======  =========
full load   14.558 mW  100%
25% load    5.771 mW   39.6%   40%
idle        2.214 mW   15.2%   15%
==========  =========  ======  =========

On route-b (the RTL before the coarse gates) the ratios were 23.5% and
45.3%. Per instance at idle, the clock tree builder's 2,086 buffers take
1.487 mW of the 2.214 mW, the 94 lift cells 0.185 mW, the 306 root buffers
behind the gates 0.136 mW and the two side buffers 0.069 mW; the largest,
on the side trees, take 30 to 67 uW each. Idle misses by 0.03 mW. Along
every clock path in the timing reports the upper tree is sg13g2_buf_16,
which leaves room for smaller buffers there; not tried here.

What is left
------------

* Setup: every chain started at an ingress register, its head delays taken
  from the pad's net (scan stages), and the functional -0.421 ns by sizing
  that keeps the routed wires.
* Hold at the SRAM inputs (-0.151 ns), the BIST addresses and the last scan
  hold cells: the ECO's hold cells (110 on route-s) need a reroute that does
  not lose the routed timing.
* Electrical: the SRAM output loads and BIST input slews, which the ECO's
  repair covers but its reroute throws away.
* Clocks: three leaf pins 4 ps over 150 ps, and two ingress port registers.
* Idle power, 0.2 points over: smaller buffers in the upper tree.
* TDO, after three attempts: the pads take the budget.
