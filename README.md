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

<img src="runs/full-1.png" width="300" alt="routed design">

The final database of run full-1: the macro column down the middle, the
keep-out in the north-east corner, ingress pads on the west and egress on the
east. The placed design is in `runs/place.png`.

**Status: not signed off.** `make signoff` has run once from a clean
checkout (run full-1, commit e41870a, 4 h 39 min on 8 threads): every flow
stage to the sealed and filled GDS, the full sign-off run and the project's
own checks. Sign-off passed 25 checks, among them bench, gatesim (BIST
included), equiv, rtl, crossings in all three modes, sdc, constrained,
exceptions, antenna, ir and LVS, and left drc, slack, clocks and electrical
open (`runs/backend-third-pass.rst`). The flow has changed since in the
clock tree, the repairs at global route, the ECO and the fill, and those
changes are measured on runs that stop short of a full sign-off (route-b and
a sign-off of its timing). RTL freeze is not declared: the idle power miss
calls for an RTL change. Every known miss is listed in `signoff/pending`.

## Targets

Sign-off figures come from the full `signoff run` of run full-1 (a clean
checkout of commit e41870a) unless the row names run route-b, whose timing
was signed off alone (the flow of commit 4288363 without the clock tree's
twins and leaf drivers, no ECO). Other figures name their run. Placed timing
uses ideal clocks and is an estimate.

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock, slow corner, OCV | 102.4 MHz, WNS >= 0 | full-1: setup -2.687 ns on 172 endpoints; route-b: setup -0.934 ns on 82 endpoints (u_frag's backlog update), hold -0.172 ns at the fast corner | sign-off | open |
| TAP | 40% of TCK | tdo -0.125 ns at the slow corner (route-b -0.124 ns), register at its pad on its own branch from the tck pad | sign-off, full-1 | open |
| egress output delay | 8.8 ns before eg_clk, 8 pF | hold +0.430 ns at the fast corner with the delay cells; of the outputs only tdo misses setup | sign-off, full-1 | met on full-1, not signed off |
| SPI | 10 MHz, synchronised | test=spi passes; crossings pass | bench; sign-off | closed at RTL |
| modes | func, scan, bist | sdc, constrained, exceptions and crossings pass in all three; scan hold -1.216 ns at the chains' first flops (route-b -0.861 ns) | sign-off, full-1 | open |
| grant to segment header | at most 9 cycles | 7 | `bench_grant_to_header_cycles`; tests/latency gives 6 or 7 | closed at RTL |
| back-to-back 16-byte grants | no idle egress beat | 0 | `bench_egress_idle_beats` | closed at RTL |
| line-rate burst that fits | ing_xoff never high | 0 cycles | `bench_ingress_xoff_cycles` | closed at RTL |
| bench on the netlist | every run, BIST included | gatesim passes (24 of 24 items) | sign-off, full-1 | met on full-1 |
| flops behind clock gates | at least 92% | 97.34% of 6,131 flops | `make gate-coverage`, full-1 | met |
| no SRAM enabled while idle | none | wrapper assertions never fired in 12 runs | bench | closed at RTL |
| idle and 25% load power | at most 15% and 40% of full load | 23.5% and 45.3% on route-b's final netlist and SPEF (and on route-probe's); the check could not read full-1's VCD (fixed in 33be1ee) | `make power-ratio` | open |
| static IR drop | at most 1.6% at full-load power | passes, six pads per rail | sign-off, full-1 | met on full-1 |
| clocks | 150 ps pin slew, port skew | full-1: 315 ps on 41 pins at the typical corner; port skew 1.258 ns against 1.2 ns (scan), 0.652 ns against 0.5 ns (ing_clk); route-b: scan port skew passes, 411 ps on 42 pins, ing_clk 0.654 ns | sign-off | open |
| electrical | Liberty and SDC limits | 117 outputs over their capacitance limit, 107 pins over 2.5 ns of slew (route-b: 73 and 40); 9 clock buffers with 16 sinks on route-b | sign-off | open |
| routing | clean | 0 router and 0 antenna violations | sign-off, full-1; route-b | met |
| LVS | clean | clean (SRAMs and pad cells as black boxes) | sign-off, full-1 | met on full-1 |
| DRC | clean | full-1: 3 of 6 items, GFil.d at the 4 die corners, Metal2 and Metal3 coverage in 3 windows over the SRAM column (23.35% to 24.64% against 25%); route-b with the fill of 7ca13ff: those pass, and 4,724 Metal3 top-up squares are off the 5 nm grid, which the top-up from the global origin (not yet through the decks) avoids | sign-off | open |
| size | about 30,000 instances | 28,346 synthesized cells, 815,025 um2 of cells after routing | sign-off, full-1 | closed at synthesis |
| die | 1.4 tall to wide, 53% start | 2248 x 3147 um (7.07 mm2), core 1528 x 2423 um, 54.2% at the floorplan | floorplan check, full-1 | closed at placement |
| keep-out | 300 x 300 um north-east, top metals only | no cells, rows or routed wires below TopMetal1 in final.odb; fill in the GDS not checked | `make check-final` on full-1's database | met in the database |
| pads | 73, by side | 73 on their sides | floorplan check | closed at placement |
| full scan | four chains on the data pads | 1505, 1505, 1505, 1504 flops; shift simulation passes on full-1's netlist and fails with a cut chain | `make scan-shift`, full-1 | met on full-1 |
| memory BIST | all groups through TAP and IJTAG | test=bist passes at RTL and in gatesim | bench; sign-off | met on full-1 |
| four-state reset | no control output unknown | 8 outputs known over 2,000 cycles in Icarus on the RTL; fails without a reset | `make xcheck`, full-1 | met at RTL |
| seal ring and fill | present | seal ring, metal fill and our own Activ and GatPoly fill in full-1's GDS | finish stage | met, DRC open |

## Worst paths

From sign-off, slow corner unless noted:

| run | check | slack | path |
|---|---|---|---|
| full-1 | setup, func | -2.687 ns | u_aligner.credit_pending[1] to u_mbist_g0.bist_wen, through the ECO's sg13g2_buf_1 into 487 fF |
| full-1 | hold, scan | -1.216 ns | ing_data[2] to u_ingress.grant_mem[221], the first flop of a chain |
| full-1 | output setup, tdo | -0.125 ns | tck pad 0.86 ns, clock to output 0.41 ns, tdo pad into 3 pF 3.25 ns |
| route-b | setup, func | -0.934 ns | u_frag.segment_read_flow[3] to u_frag.backlog[959], sg13g2_buf_1 drivers on the flow decode |
| route-b | hold, func, fast | -0.172 ns | frame_entry[69] to event_drop_length |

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
clock-gate coverage, and their seen failures), `make scan-shift`, and
`make signoff`. That target builds every stage to the GDS, runs the full
sign-off with `--record`, then the project's own checks and their bad inputs,
and fails if any step failed. It runs for about five hours on 8 threads; on
run full-1 it failed on sign-off's open items and on three own checks that
have been fixed since (`runs/backend-third-pass.rst`).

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
