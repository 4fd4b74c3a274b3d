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

<img src="runs/place.png" width="300" alt="placed design">

The placed design (run place-5): the macro column down the middle, the
keep-out in the north-east corner, ingress pads on the west and egress on the
east. The first routed pass is pictured in `runs/backend-first-pass.rst`.

**Status: not signed off.** The RTL, testbench, models, constraints and the
flow through global placement are in place and pass CI. A first back-end
pass (scan, clock tree, hold repair, global routing with no overflow) ran, but
detailed routing did not converge (25,240 violations after two passes), so
there is no usable routed database or GDS yet and the full sign-off run has
not been made (`runs/backend-first-pass.rst`). Every known miss is listed in
`signoff/pending`.

## Targets

Figures come from `make ci` on a clean checkout of commit 2846cde unless a
row says otherwise. Placed timing uses ideal clocks and placement parasitics,
so it is an estimate.

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock, slow corner, OCV | 102.4 MHz, WNS >= 0 | placed WNS +0.633 ns, TNS 0; first routed pass -2.55 ns | ci-2846cde; route-1 (sign-off, RTL of 4e9e32c) | open |
| ingress input delay | 4.5 ns after ing_clk | +3.29 ns slack (placed) | place-5 | open: not routed |
| egress output delay | 8.8 ns before eg_clk, 8 pF | +4.15 ns setup slack (placed); hold +0.395 ns at the fast corner after the delay cells | place-5; route-1 | open: not signed off |
| TAP | 40% of TCK | tdo +0.667 ns output setup at the slow corner, register on its own branch from the tck pad | route-1 | open: not signed off |
| SPI | 10 MHz, synchronised | test=spi passes; falling sclk to miso register at most 29.3 ns | bench, control unit bench | closed at RTL |
| modes | func, scan, bist | sdc, constrained and exceptions pass in all three | `signoff --early` on the placed database | open: timing not run |
| grant to segment header | at most 9 cycles | 7 | `bench_grant_to_header_cycles`; tests/latency gives 6 or 7 | closed at RTL |
| back-to-back 16-byte grants | no idle egress beat | 0 | `bench_egress_idle_beats` | closed at RTL |
| line-rate burst that fits | ing_xoff never high | 0 cycles | `bench_ingress_xoff_cycles` | closed at RTL |
| flops behind clock gates | at least 92% | 97.34% of 6,131 flops | `make gate-coverage` on the synthesized netlist, commit 9ddfa7a | open: final netlist not checked |
| no SRAM enabled while idle | none | wrapper assertions never fired in 12 runs | bench | closed at RTL |
| idle and 25% load power | at most 15% and 40% of full load | idle 13.5%, quarter load 37.7% (estimate: synthesized netlist, no clock tree or parasitics) | `make power-ratio`, commit 9ddfa7a; runs/power-gating.rst | open: final netlist not measured |
| static IR drop | at most 1.6% at full-load power | not measured | | open |
| size | about 30,000 instances | 28,293 synthesized cells, 35,031 placed; tie cells shared in the scan stage (5,343 to 745) | ci-2846cde; route-1 | closed at synthesis |
| die | 1.4 tall to wide, 53% start | 2248 x 3147 um, core 1528 x 2423 um, 54.5% placed | floorplan check | closed at placement |
| keep-out | 300 x 300 um north-east, top metals only | no cells, rows or shapes below TopMetal1 | floorplan check | closed at placement |
| pads | 73, by side | 73 on their sides | floorplan check | closed at placement |
| full scan | four chains on the data pads | 1505, 1505, 1504, 1504 flops; shift simulation passes on the routed netlist | `make check-floorplan`, `make scan-shift`; route-1 | open: final netlist not signed off |
| memory BIST | all groups through TAP and IJTAG | test=bist passes at RTL | bench | open: final netlist not simulated |
| seal ring and fill | present | seal ring and metal fill in the first GDS, no Activ or GatPoly fill | route-1 | open |

Sign-off's function checks pass at RTL: design, bench (12 runs), coverage,
and mutants (2 survivors of 50, both explained in `tb/README.rst`). Both
Murphi models finish without an error (`make model`, outside CI; see
`model/README.rst`).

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
`make signoff` (the full sign-off run, not yet passing).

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
