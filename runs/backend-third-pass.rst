Third back-end pass
===================

This pass took the flow of the second pass (record "Second back-end pass")
through ``make signoff`` from a clean checkout for the first time, and reworked
the clock tree, the repairs at global route, the ECO and the fill on what that
pass and its sign-off run had shown. The RTL is that of commit 9ddfa7a
throughout.

The first make signoff
----------------------

Run full-1 is ``make signoff`` on a clean checkout of commit e41870a, with
``build/`` empty, on 8 threads. It took 4 hours 39 minutes: the flow 3 hours (route 68
minutes, ECO 71, finishing 19) and the sign-off run with the own checks about
100 minutes, with other runs sharing the machine. Its ECO repeated eco-3 exactly (setup
-1.972 ns and hold -0.397 ns on its own extraction). Sign-off read the sealed
and filled GDS, the final netlist and SPEF from one database::

  SIGNOFF FAIL skagit_chip (not signed off): 25 passed; failed: record;
  open: drc, slack, clocks, electrical

The record check failed only because ``signoff/pending`` still held a row
for it: the run wrote ``runs/signoff.csv`` (16 figures), which is committed.
The open items::

  setup/func/slow    -2.687 ns  u_aligner.credit_pending[1] to u_mbist_g0.bist_wen, 172 endpoints
                                (the ECO's max_cap31597, a sg13g2_buf_1, into 487 fF)
  hold/func          -0.688 ns slow, -0.372 ns fast: ing_data[2] to u_ingress.grant_mem[221] (SCD)
  hold/scan/slow     -1.216 ns  the same path, 51 endpoints, all at the chains' first flops
  output_setup/tdo   -0.125 ns  slow corner, every mode
  clock-pin slew      315 ps at the typical corner on 41 pins (read_tag[0]), limit 150 ps
  port skew           1.258 ns against 1.2 ns in scan mode (7 registers),
                      0.652 ns against 0.5 ns for ing_clk (18 of 21 port registers)
  capacitance         117 outputs over their limit at the slow corner, SRAM A_DOUT pins up to
                      222 fF against 64 fF
  slew                107 pins over 2.5 ns
  drc                 GFil.d 4, M2Fil.h 2, M3Fil.h 1 (see Fill below)

The chains' first flops take ing_data through a scan input's hold cells
straight into SCD. The flow false-paths those inputs after the scan hold
stage, because with scan enable free they read as crossings, so no repair
after placement sees them, and the routed tree's latency is later than the
placement estimate.

Of the own checks, scan-shift (all four chains, 0 wrong bits), scan-shift-bad
(fails on a cut chain), check-scan-chains-bad, check-floorplan-bad, xcheck
and xcheck-bad, and gate-coverage (97.34%) with its bad input passed. Three
failed and were fixed afterwards:

* check-final stopped on the routed database: dbWire has no ``getShapes`` in
  OpenROAD's Tcl. The check now decodes each wire (b532f55) and passes on
  full-1's ``final.odb``; with Metal2 left out of the signal layers it fails
  with 748,376 segments, as it must.
* power-ratio and power-ratio-bad stopped in read_vcd (see Power ratios).

Where the routed slack went
---------------------------

We read route-2's database back with its extraction (slow corner, one corner
loaded) and compared it with the global route that preceded it. At global
route after repair the flow saw -0.202 ns (the TDO output alone), and on the
extraction -1.121 ns. Two things made the difference.

Long nets were estimated light. Over a sample of 371 signal nets, the global
route's wire capacitance was within a few percent of the extraction in total,
but short nets read heavy and long ones light::

  global-route estimate (pF)   nets   extracted / estimated (median)
  below 0.005                   157   0.55
  0.005 to 0.02                 124   0.73
  0.02 to 0.05                   54   0.88
  0.05 to 0.1                    25   0.94
  above 0.1                      10   1.22

The worst routed path ran through a sg13g2_buf_1 driving a 900 um net that
the global route put at 0.26 pF and the extraction at 0.40 pF (1.6 ns and
2.5 ns of slew). Nothing in the flow limited such a net: OpenSTA does not
apply the Liberty's default 0.3 pF limit, and its slew limit is 2.5 ns.

The clock tree's leaves spread by about 2 ns. At the clock-tree stage the
clk_core registers arrive between 3.13 and 5.11 ns at the slow corner
(5th to 95th percentile 3.24 to 4.86 ns). The worst path of the first sign-off
run was launched at 5.46 ns behind the fragmenter's coarse gate and an
inferred gate, whose sg13g2_slgcp_1 drove 145 fF to its subtree (0.77 ns),
and captured at 3.94 ns.

The ECO of the second pass made it worse (-1.972 ns after its reroute). Its
repair_design split long nets with new buffers whose output nets had no
extracted wire (EST-0027), so the timer took them as unloaded. One such
sg13g2_buf_1 drove 438 fF once routed.

Clock tree
----------

Two trees were built on the same scanned database and carried through hold
repair and routing (4 threads each):

* A: every leaf net more than 0.3 ns before the 95th percentile of its clock
  less 0.2 ns gets delay cells, in three passes.
* B: the second pass's lift (leaves more than 0.8 ns before the mean), and a
  sg13g2_buf_16 beside every clock gate with more than eight registers.

Both also repair to 0.3 pF and 1 ns slew after the tree and at global route.

========================  ================  ================
                          A                 B
========================  ================  ================
buffers beside gates      281               281
lift cells                1,979 (1,233      294 (249 leaves)
                          leaves)
tree stage, before        -1.207 / -3.655   -0.546 / -2.783
repair (setup / hold)
tree stage area           796,547 um2       754,301 um2
global route, before      -1.713 ns         -1.151 ns
repair
global route, after       -0.341 / -0.156   -0.202 / -0.997
repair (setup / hold)
extracted, routed         -0.361 / -0.128   -0.351 / -0.295
(setup / hold)
setup TNS, extracted      -4.43 ns          -5.88 ns
area after routing        875,769 um2       832,830 um2
router / antenna          0 / 1             0 / 0
========================  ================  ================

A's later registers took time from the paths into the clock gates' enables,
whose gate pins stay early, and it cost 43,000 um2 and more clock power for
the same setup. B is the committed tree, with two additions made after these
runs and run through the tree stage only: a twin for any clock buffer with
more than eight sinks (9), and a sg13g2_buf_16 for leaves over 0.15 ns of
slew at the slow corner (7 upsized). The committed tree has not been routed.

Compared with route-2, setup on the extraction went from -1.121 ns to
-0.351 ns and hold from -0.896 ns to -0.295 ns (run route-b).

ECO
---

The ECO now repairs setup by sizing alone, so that no new net goes untimed,
and hold with delay cells at both corners, then routes the whole design again
(run eco-4, on route-b, 4 threads, about 100 minutes on a loaded machine):

========================  ===============  ===============
                          route-b          after eco-4
========================  ===============  ===============
setup WNS, both corners   -0.351 ns        -1.083 ns
setup TNS                 -5.88 ns         -7.97 ns
hold WNS                  -0.295 ns        -0.287 ns
clk_core setup, slow      -0.351 ns        -0.540 ns
corner alone
router / antenna          0 / 0            0 / 0
========================  ===============  ===============

On the old wires the sizing took setup to -0.122 ns (the TDO output alone)
with 7 cells resized, and hold needed 57 cells. The reroute gave the nets new
wires and lost that again, as it did on route-2 (-1.121 to -1.972 ns). This
is the third form of the ECO that has failed: routing only the changed nets
stopped on the router's own wires (DRT-1010) or ran into 600,000 violations,
and the whole-design reroute loses more than the repairs gain. The stage now
keeps the routed database unless the rerouted one is clean and better, so
on route-b it would pass the routed database on. An ECO that keeps the
unchanged nets' wires is still needed to repair after routing.

Power ratios
------------

The power-ratio check had stopped in OpenSTA's read_vcd ("Error: stoll") on
the netlist simulation's VCD. The reader fails on the testbench's real
variables (power_top's window times, the bench's March timestamps), so each
VCD is now cut to the chip's scope first (``scripts/power/vcd_chip.py``). On
the route-probe netlist and SPEF the check then ran and failed::

  run         window ns     stdcell mW   ratio   limit  result
  full_load   12000-32000       15.704  100.0%
  load25      12000-32000        7.121   45.3%     40%  FAIL
  idle        12000-32000        3.694   23.5%     15%  FAIL

At idle the clock cells take 3.35 mW of the 3.69 mW, and the tree from the
clk_core pad to the clock gates alone takes 1.62 mW in 48 buffers. That tree
has 111 clock gates among its sinks, and 99 of them are gates that Yosys
inferred for registers with an enable that sit outside the units' coarse
gates (36 in u_banks, 21 in u_enqueue, 7 each in u_spi and u_frag, and the
top level's event and status registers), so the trunk to all of them runs in
every cycle. On route-b's final netlist and SPEF the check gives the same
ratios (3.80, 7.33 and 16.19 mW), and with the idle and full-load activities
swapped it fails, as it must. On the synthesized netlist, which has no
tree, they had read 13.5% and 37.7%. Meeting the limits needs those registers behind coarse
gates that close at idle, which is an RTL change.

Fill
----

The DRC of the first full sign-off run (route-probe) found two kinds of fill
miss. GatPoly fill stood within 1.1 um of the seal ring's own Activ and
implant layers at the die's chamfered corners (GFil.d, 4 markers), and three
800 um windows over the SRAM column had too little Metal2 or Metal3
(M2Fil.h, M3Fil.h)::

  window (um)                   layer    coverage   limit
  (400,1200) - (1200,2000)      Metal2   23.35%     25%
  (1200,1200) - (2000,2000)     Metal2   24.64%     25%
  (400,1200) - (1200,2000)      Metal3   23.85%     25%

Our Activ and GatPoly fill now stays 5 um inside the seal ring, and a KLayout
script (``flow/fill_topup.drc``) fills the gaps that the kit's metal fill
leaves on Metal2 and Metal3 with 1 um squares 0.42 um apart, 0.42 um clear of
all drawn metal and fill and 1 um clear of TRANS. On the route-probe GDS we
measured the result with KLayout region queries, not with the kit's decks:
the three windows read 27.74%, 28.37% and 30.78%, the new fill has no
spacing under 0.42 um or width under 1 um there, and a separation query
between GatPoly fill and the seal ring's layers finds the 4 corner markers on
the old GDS and none on the new one. The top-up took 35 minutes on a loaded
machine. In KLayout's tiled mode it took 12 minutes but placed no fill, so it
runs in deep mode.

The finishing stage of 7ca13ff then ran end to end on route-b's database
(49 minutes, 33 of them in the top-up). The same queries on its GDS read
27.64% and 28.29% of Metal2 and 30.81% of Metal3 in the three windows, with
no spacing or width error in the new fill, and no GatPoly fill within 1.1 um
of the seal ring's layers at the corners.

Sign-off's DRC on that GDS (``signoff run --only drc``, 76 minutes on 8
threads) no longer finds GFil.d, M2Fil.h or M3Fil.h; the density deck reports
nothing. It finds a new miss in the top-up::

  metal3_filler_Offgrid  4,724 markers, e.g. at (2045.26, 2953.73)

The top-up fills each gap from an origin of its own (``multi_origin``), which
puts squares off the 5 nm drawing grid. The top-up now fills from the global origin,
so every square is on the grid (its 1.42 um step and 1 um square are
multiples of 5 nm). Run on route-b's metal-filled GDS it took 14 minutes; by
region queries the three windows read 25.79% and 26.80% of Metal2 and 28.21%
of Metal3, and no Metal2 or Metal3 fill shape is off the 5 nm grid, where the
same query finds 1,181 on the GDS that sign-off judged. The decks have not
run on it.
The 903 markers where a bond pad meets its I/O cell are inside black boxes
and not counted, as in full-1.

Sign-off timing on route-b
--------------------------

Route-b's database, unchanged by any ECO (the ECO's guard would have kept it),
was written out by the finishing stage of 7ca13ff (netlist, SPEF and
database), and sign-off judged its timing alone (``signoff run --only
timing`` and ``--only clocks``), with the slow corner's RC at 1.12 times the nominal extraction that
the flow reads::

  setup/func/slow    -0.934 ns  u_frag.segment_read_flow[3] to u_frag.backlog[959], 82 endpoints, TNS -41.6 ns
  hold/func/fast     -0.172 ns  frame_entry[69] to event_drop_length, 10 endpoints (slow and typical pass)
  hold/scan          -0.861 ns slow, -0.843 ns fast: ing_data[3] to u_frag.remain[214] (SCD)
  output_setup/tdo   -0.124 ns
  capacitance         73 outputs over their limit (u_mbist_g3.expect_value 407 fF,
                      SRAM A_DOUT pins up to 128 fF against 64 fF)
  slew                40 pins over 2.5 ns: test_mode's sg13g2_buf_1 net to the egress
                      muxes and SRAM enables (5.1 ns), which repair skips because the
                      net is constant under case analysis
  fanout              9 clock buffers with 16 sinks (the committed tree twins them)
  clock-pin slew      411 ps at the typical corner on 42 pins (u_banks.free_ren_q)
  port skew           ing_clk 0.654 ns against 0.5 ns (18 of 21 port registers);
                      scan mode passes

Against full-1, setup improved by 1.75 ns and the func hold at the slow
corner passes. The flow's own figure (-0.351 ns, nominal extraction) is
0.58 ns better than sign-off's, so the flow's repairs need a larger setup
margin.

What is left
------------

* Setup: the long decode nets of u_frag's backlog update, driven by
  sg13g2_buf_1 cells that repair at global route did not upsize; a larger
  margin at global route, and an ECO that keeps the unchanged nets' wires.
* Hold at the chains' first flops: the scan inputs need their hold repair on
  routed wires, in scan mode.
* test_mode's select net needs a buffer tree that repair can see.
* Clocks: the ingress registers on port paths need a tighter lift than the
  core's (0.5 ns of port skew), and the leaves over 150 ps at the typical
  corner need their drivers judged on routed wires.
* TDO: 0.12 ns short after two attempts (the buffer beside the tck pad and
  the 30 mA pad). The third, a latch transparent while TCK is low instead of
  the inverter and flop, has not been tried.
* Idle power: an RTL change (coarse gates ahead of the inferred ones).
* Fill: the decks on a GDS with the top-up from the global origin, whose
  Metal2 coverage is 0.8 points over the limit in the worst window.
* The committed clock tree, the ECO's guard, the fill top-up and the
  corner clearance have not yet been through a full run together.
