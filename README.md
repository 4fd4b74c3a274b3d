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

<img src="runs/full-4.png" width="300" alt="routed design">

The final database of run full-4: the macro column down the middle, the
keep-out in the north-east corner, ingress pads on the west and egress on the
east. The placed design is in `runs/place.png`.

**Status: not signed off.** RTL is frozen at commit 2ef5dd0 (see "RTL
freeze" below). `make signoff` ran to the end from a clean checkout of
commit 41c15af, this revision's flow, on 8 threads (run full-4, record
"Seventh back-end pass"): every flow stage to the sealed and filled GDS,
the full sign-off run with `--record`, and the project's own checks. Its
sign-off verdict is OPEN: 26 checks pass, DRC and LVS among them, and slack, clocks and electrical are open. Setup and hold are met in
every mode and corner except at the TDO output (-0.126 ns at the slow
corner); the open items are that output, the ing_clk port skew (0.594 ns
against 0.5 ns on 2 of 20 registers), the clock-pin slew at 2 of 6,137
pins (209 ps against 150 ps at the typical corner, one leaf net that
crosses a channel of the macro column), and 18 capacitance and 9 slew
misses at SRAM pins. Of the project's own checks only the power ratio misses: idle power is 15.05% of full-load power against 15% (estimate). Every known miss is listed in `signoff/pending`. Since then only
the ECO stage changed (commit 78c3a53). Run eco-1, `make signoff` on that
commit from full-4's databases up to the route stage (their inputs
unchanged), rerouted its edits cleanly but dropped the result by the
stage's keep rule (setup -0.744 ns on repair buffers sized against unloaded
nets), so its final database and every figure are full-4's (record "Eighth
back-end pass").

Run pins-1, a trial on 4 threads with a buffer at each SRAM pin in the route
stage (not yet in the flow; its ECO stage not run, sign-off with
`--only slack,clocks,electrical`), had no SRAM pin over any limit; one hold
cell driving a 586 fF net and a scan-mode removal miss of 0.040 ns on the
reset input were left (record "Seventh back-end pass").

## Targets

Sign-off figures come from the full `signoff run` of run full-4 (RTL of
2ef5dd0, flow of 41c15af). Figures of the project's own checks name their
run; power figures are estimates from a simulation at the typical corner.

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock, slow corner, OCV | 102.4 MHz, WNS >= 0 | every register path met in func, scan and bist at every corner: worst setup +0.216 ns (core_eg_valid to u_mbist_g3.active, slow, func and bist), worst hold +0.057 ns (fast corner, u_enqueue.ctx_addr_q[0] to ctx_tail's A_ADDR[0]), scan hold +0.090 ns (fast); the only negative slack is tdo's output setup | sign-off | met |
| TAP | 40% of TCK | tdo -0.126 ns at the slow corner in all three modes; the pads take 4.33 of the 4.70 ns, three attempts made | sign-off | open |
| egress output delay | 8.8 ns before eg_clk, 8 pF | setup and hold met on every egress output at every corner (output hold +0.225 ns at the fast corner); of the outputs only tdo misses | sign-off | met, not signed off |
| SPI | 10 MHz, synchronised | test=spi passes; crossings pass | bench; sign-off | closed at RTL |
| modes | func, scan, bist | sdc, constrained, exceptions and crossings pass in all three | sign-off | met |
| grant to segment header | at most 9 cycles | 7 | `bench_grant_to_header_cycles`; tests/latency gives 6 or 7 | closed at RTL |
| back-to-back 16-byte grants | no idle egress beat | 0 | `bench_egress_idle_beats` | closed at RTL |
| line-rate burst that fits | ing_xoff never high | 0 cycles | `bench_ingress_xoff_cycles` | closed at RTL |
| bench on the netlist | every run, BIST included | gatesim passes (24 of 24 items) | sign-off | met |
| flops behind clock gates | at least 92% | 97.46% of 6,137 flops | `make gate-coverage` on full-4's netlist | met |
| no SRAM enabled while idle | none | wrapper assertions never fired in 12 runs | bench | closed at RTL |
| idle and 25% load power | at most 15% and 40% of full load | idle 15.05% and 25% load 39.5% of 14.800 mW (2.227 and 5.846 mW) (estimates: typical corner, full-4's final netlist and SPEF) | `make power-ratio` | open (idle) |
| static IR drop | at most 1.6% at full-load power | 0.118% on VDD and 0.108% on VSS, six pads per rail | sign-off | met |
| clocks | 150 ps pin slew, port skew | 209 ps on 2 of 6,137 clock pins at the typical corner (u_banks.buffer_data[29] and [30], at the far end of a 211 fF leaf net); ing_clk port skew 0.594 ns against 0.5 ns (u_ingress.beat_sof and beat_valid); scan-mode clk_core port skew 0.854 ns against 1.2 ns, met | sign-off | open |
| electrical | Liberty and SDC limits | slow corner: 18 pins over their capacitance limit (SRAM A_DOUT, worst bank 1's A_DOUT[35] at 101.9 fF against 64 fF) and 9 over their slew limit (the BIST enables of u_free and u_link at 1.73 ns against 1 ns, SRAM data inputs) | sign-off | open |
| routing | clean | 0 router and 0 antenna violations, 0 opens and shorts on 43,495 signal nets | sign-off | met |
| LVS | clean | clean (SRAMs and pad cells as black boxes) | sign-off | met |
| DRC | clean | every rule passes on full-4's GDS (863 KLayout rules and density), the SRAMs and pad cells as black boxes | sign-off | met |
| size | about 30,000 instances | 28,375 synthesized cells by the synthesis report, 893,155 um2 of cells after routing, among them 6,245 hold cells | sign-off; route stage | closed at synthesis |
| die | 1.4 tall to wide, 53% start | 2249 x 3149 um (7.08 mm2), core 1528.80 x 2422.98 um, 54.7% after placement | floorplan and place stages | closed at placement |
| keep-out | 300 x 300 um north-east, top metals only | no cells, rows or shapes on Metal1 to Metal5 in full-4's final database; fill in the GDS not checked | `make check-final` | met in the database |
| pads | 73, by side | 73 on their sides | floorplan check | closed at placement |
| full scan | four chains on the data pads | 1507, 1506, 1506, 1506 flops, each beginning at the ingress register nearest its pad; shift simulation passes on full-4's final netlist (201 or 202 bits compared per chain, 0 wrong) and fails with a cut chain | `make scan-shift` | met |
| memory BIST | all groups through TAP and IJTAG | test=bist passes at RTL and in gatesim | bench; sign-off | met |
| four-state reset | no control output unknown | 8 outputs known over 2,000 cycles in Icarus on the RTL; fails without a reset | `make xcheck` | met at RTL |
| seal ring and fill | present | seal ring, metal fill and our own Activ and GatPoly fill in full-4's GDS | finish stage | met |

## Worst paths

From sign-off of run full-4, slow corner unless noted.

| check | slack | path |
|---|---|---|
| output setup, tdo, every mode | -0.126 ns | tck pad, the TDO register's clock to output, tdo pad into 3 pF |
| setup, func and bist | +0.216 ns | core_eg_valid to u_mbist_g3.active |
| hold, func and bist, fast | +0.057 ns | u_enqueue.ctx_addr_q[0] to ctx_tail's A_ADDR[0] |
| hold, func and bist, slow | +0.102 ns | u_banks.bank_din_q[182] to bank 2's A_DIN[54] |
| hold, scan, fast | +0.090 ns | frame_entry[37] to u_ingress.frame_data[247]/SCD |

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
and fails if any step failed. On run full-4 (8 threads, commit 41c15af, on a
machine shared with one or two 4-thread runs) it took 313 minutes: the stages
3 h 16 min (route 89 min, ECO 53, finishing 26), the sign-off run 91 min with
8 jobs, DRC most of it, and the own checks 24 min. It ended with
`make signoff: failed: power-ratio`, the one own check whose figure misses;
sign-off's verdict was OPEN, every failing item on the pending list.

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
