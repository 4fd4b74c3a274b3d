# Skagit-QM

Skagit-QM is a DOCSIS upstream segmentation queue manager, built as one IHP
SG13G2 chip. It takes MAC frames and decoded grants from a cable modem's host
on a 16-bit source-synchronous bus, keeps the frames as 32-byte cells in a
shared 32 KB buffer linked per service flow, and for each grant sends one
segment (an 8-byte continuous-concatenation header and the granted bytes, cut
across cell and frame boundaries) to the burst PHY on a 16-bit
forwarded-clock bus. The core runs at 102.4 MHz. The chip is one flat level,
`skagit_chip`: 73 pads, about 28,000 synthesized standard cells and nine
SRAMs, with full scan and March BIST through an IEEE 1149.1 TAP and an
IEEE 1687 network.

<img src="runs/route-s.png" width="300" alt="routed design">

The final database of run route-s: the macro column down the middle, the
keep-out in the north-east corner, ingress pads on the west and egress on the
east. The placed design is in `runs/place.png`.

**Status: not signed off.** RTL is frozen at commit 2ef5dd0 (see "RTL
freeze" below). `make signoff` ran to the end from a clean checkout of
commit 00625dc on 8 threads (run full-3, record "Sixth back-end pass"):
every flow stage to the sealed and filled GDS, the full sign-off run with
`--record`, and the project's own checks. full-3 repeats route-s (record
"Fifth back-end pass") exactly: the same final netlist and DEF, and the same
SPEF but for its date. Its sign-off verdict is OPEN: 26 checks pass, DRC and LVS
among them, and slack, clocks and electrical are open with route-s's
figures. Every known miss is listed in `signoff/pending`.

This revision's flow differs from full-3's in two stages, both run on the
frozen RTL in run heads-1 (4 threads, its ECO stage not run, sign-off with
`--only slack,clocks,electrical`): each scan chain begins at the ingress
register nearest its scan input pad, and the route stage's repairs at global
route keep margins of 0.5 ns of setup, 0.2 ns of hold, 40% of capacitance and
30% of slew for what detailed routing and sign-off's maximum-RC extraction
add. On heads-1 setup and hold pass in every mode and corner except the TDO
output (-0.126 ns), clock-pin slew passes, the power ratios pass (own
check, estimates: idle 15.0%, though idle power is unchanged and full-load
power rose with 4,745 more hold cells), and 18 capacitance and 12 slew pins at SRAM pins, the ing_clk port
skew (0.583 ns) and a new scan-mode port skew miss (1.345 ns on 95
registers) remain. `make signoff` has not yet run on this flow.

## Targets

Sign-off figures come from the full `signoff run` of run full-3 (RTL of
2ef5dd0, flow of 00625dc), whose database is route-s's, unless the row names
another run; figures named route-s are the same in full-3. Figures of the project's own checks name their run;
power figures are estimates from a simulation at the typical corner.

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock, slow corner, OCV | 102.4 MHz, WNS >= 0 | route-s: setup -2.439 ns in func and bist (107 endpoints), on the scan-only path from ing_data[3] through its hold and chain-head delay cells to chain 3's first flop, timed as an ingress crossing (chain 2's head misses by 0.146 ns the same way); with the paths to the scan-data pins cut (a diagnostic run, not a constraint) the worst functional path is -0.421 ns (u_frag's backlog update, 105 endpoints); hold -0.151 ns slow (23 endpoints, bank 3's SRAM inputs), -0.077 ns typical, -0.051 ns fast (BIST address into an SRAM); scan hold -0.018 ns slow and -0.036 ns fast on 1 and 5 endpoints; scan setup met | sign-off | open |
| TAP | 40% of TCK | tdo -0.126 ns at the slow corner in all three modes (-0.124 ns on the flow's extraction); the pads take 4.33 of the 4.70 ns, three attempts made | sign-off | open |
| egress output delay | 8.8 ns before eg_clk, 8 pF | setup and hold met on every egress output at every corner; of the outputs only tdo misses | sign-off | met, not signed off |
| SPI | 10 MHz, synchronised | test=spi passes; crossings pass | bench; sign-off | closed at RTL |
| modes | func, scan, bist | sdc, constrained, exceptions and crossings pass in all three | sign-off | met |
| grant to segment header | at most 9 cycles | 7 | `bench_grant_to_header_cycles`; tests/latency gives 6 or 7 | closed at RTL |
| back-to-back 16-byte grants | no idle egress beat | 0 | `bench_egress_idle_beats` | closed at RTL |
| line-rate burst that fits | ing_xoff never high | 0 cycles | `bench_ingress_xoff_cycles` | closed at RTL |
| bench on the netlist | every run, BIST included | gatesim passes (24 of 24 items) | sign-off | met |
| flops behind clock gates | at least 92% | 97.46% of 6,137 flops | `make gate-coverage` on route-s's netlist | met |
| no SRAM enabled while idle | none | wrapper assertions never fired in 12 runs | bench | closed at RTL |
| idle and 25% load power | at most 15% and 40% of full load | idle 15.2% and 25% load 39.6% of 14.558 mW (estimates: typical corner, route-s's final netlist and SPEF) | `make power-ratio` | open (idle) |
| static IR drop | at most 1.6% at full-load power | passes, six pads per rail | sign-off | met |
| clocks | 150 ps pin slew, port skew | 153.8 ps on 3 of 6,137 clock pins at the typical corner; ing_clk port skew 0.579 ns against 0.5 ns (2 of 21 port registers); scan port skew met | sign-off | open |
| electrical | Liberty and SDC limits | slow corner: 71 pins over their capacitance limit (SRAM A_DOUT up to 160 fF against 64 fF, a buffer at 361 fF against 300 fF) and 32 over their slew limit (SRAM BIST data inputs 2.70 ns against 0.595 ns) | sign-off | open |
| routing | clean | 0 router and 0 antenna violations | sign-off | met |
| LVS | clean | clean (SRAMs and pad cells as black boxes) | sign-off | met |
| DRC | clean | every rule passes on route-s's GDS, the SRAMs and pad cells as black boxes | sign-off | met |
| size | about 30,000 instances | 28,375 synthesized cells by the synthesis report (28,428 by sign-off's count), 806,978 um2 of cells after routing | sign-off; route stage | closed at synthesis |
| die | 1.4 tall to wide, 53% start | 2249 x 3149 um (7.08 mm2), core 1528.80 x 2422.98 um, 54.7% after placement | floorplan and place stages | closed at placement |
| keep-out | 300 x 300 um north-east, top metals only | no cells, rows or routed wires below TopMetal1 in route-s's final database; fill in the GDS not checked | `make check-final` | met in the database |
| pads | 73, by side | 73 on their sides | floorplan check | closed at placement |
| full scan | four chains on the data pads | 1507, 1506, 1506, 1506 flops; shift simulation passes on route-s's netlist and fails with a cut chain | `make scan-shift` | met |
| memory BIST | all groups through TAP and IJTAG | test=bist passes at RTL and in gatesim | bench; sign-off | met |
| four-state reset | no control output unknown | 8 outputs known over 2,000 cycles in Icarus on the RTL; fails without a reset | `make xcheck` | met at RTL |
| seal ring and fill | present | seal ring, metal fill and our own Activ and GatPoly fill in route-s's GDS | finish stage | met |

## Worst paths

From sign-off of run route-s, whose database full-3 repeats, slow corner
unless noted. On heads-1 (this revision's flow, partial sign-off) the only
negative slack is tdo's, -0.126 ns; its worst register path is +0.181 ns
(u_frag.segment_read_flow[0] to u_frag.backlog[319]) and its worst hold
+0.027 ns (rst_n to the core reset synchroniser, scan mode, fast corner).

| run | check | slack | path |
|---|---|---|---|
| route-s | setup, func and bist | -2.439 ns | ing_data[3], its pad and 5 hold cells, 3 chain-head delay cells, to u_frag.remain[184]/SCD, bounded at one core period as an ingress crossing |
| route-s, diagnostic | setup, func | -0.421 ns | u_frag.commit_read_flow[3] (sg13g2_sdfrbpq_1 into 166 fF, its clock lifted by 0.75 ns) to u_frag.backlog[218] |
| route-s | hold, func | -0.151 ns | u_banks.bank_din_q[217] to bank 3's A_DIN[25] |
| route-s | hold, func, fast | -0.051 ns | bist_g2[4] to u_frag.u_ctx_head's A_BIST_ADDR[1] |
| route-s | hold, scan, fast | -0.036 ns | ing_data[0] to u_ingress.message_flow[6]/SCD, the first flop of chain 0 |
| route-s | output setup, tdo | -0.126 ns | tck pad, the TDO register's clock to output, tdo pad into 3 pF |

## RTL freeze

The RTL is frozen at commit 2ef5dd0: the coarse clock gates that the power
runs called for are its last change. Later RTL changes need a reason from a
report, a review or a failing test. The outline at the freeze, from the
floorplan stage at 53% starting utilization (standard cells 507,950 um2 and
SRAMs 1,412,377 um2 over the core less the 300 x 300 um keep-out):

| item | value |
|---|---|
| die | 2249 x 3149 um, 7,082,101 um2, height to width 1.400 |
| core | 1528.80 x 2422.98 um, 3,704,253 um2 (3,614,253 um2 less the keep-out) |
| synthesized cells | 28,375 |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks, the
in-chip latency test, the flow through global placement, `signoff run
--early` on the placed database, and the floorplan check with its seen
failure. It takes about 10 minutes on 8 threads.

Other targets: `make bench` (the testbench runs alone), the flow stages
`make synth floorplan pdn place spread dft cts hold scan_hold route eco finish`,
`make model` (the Murphi models), `make latency`, `make checks` and
`make checks-bad` (the four-state reset check, the power ratios and
clock-gate coverage, and their seen failures), `make scan-shift`,
`make check-final` and its bad inputs (`make check-scan-chains-bad`,
`make check-scan-enable-bad`), and
`make signoff`. That target builds every stage to the GDS, runs the full
sign-off with `--record`, then the project's own checks and their bad inputs,
and fails if any step failed. On run full-3 (8 threads, commit 00625dc, on a
machine shared with two 4-thread runs) it took 263 minutes: the stages
2 h 57 min (route 54 min, ECO 66, finishing 28), the sign-off run 70 min with
8 jobs, DRC most of it, and the own checks 16 min. It ended with
`make signoff: failed: power-ratio`, the one own check whose figure misses;
sign-off's verdict was OPEN, every failing item on the pending list. On
route-s alone on the machine the stages took 2 h 22 min.

Tools needed, all installed on the build machine: the `signoff` command
(the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator,
KLayout, Icarus Verilog, rumur (for `make model`), and the IHP SG13G2 kit under
`$PDK_ROOT`. Build output goes to `build/`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; `skagit_chip.sv` is the top |
| `tb/` | the top-level testbench and reference model |
| `tests/` | unit benches, the in-chip latency test, and test inputs (`tests/cases`) |
| `model/` | the Murphi models |
| `flow/` | constraints for each mode and the Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each deciding run |
