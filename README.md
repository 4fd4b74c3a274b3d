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

<img src="runs/route.png" width="300" alt="routed design">

The routed design (run route-probe): the macro column down the middle, the
keep-out in the north-east corner, ingress pads on the west and egress on the
east. The placed design is in `runs/place.png`.

**Status: not signed off.** The RTL, testbench, models, constraints and the
whole flow are in place, and CI passes. The flow now routes the chip clean:
from a clean checkout, the route stage of commit a5f08c6 reached zero router
violations in five passes and antenna repair left none (run route-2,
`runs/backend-second-pass.rst`). The ECO stage of commit 32c0fff, which
routes the whole design again after its edits, then reached zero router
violations on that database too (23,011, 8,015, 6,795, 123, 0) and left no
antenna violation, but on its own extraction it ends at -1.972 ns of setup and
-0.397 ns of hold, worse than before its edits (-1.121 ns and -0.896 ns).
Finishing and sign-off have not run on it, so `make signoff` has not yet
reached the GDS from a clean checkout. The full sign-off run stands on an earlier routed database of the
same pass (run route-probe), whose clock tree and hold repair predate the last
changes and which had no ECO. RTL freeze is not declared. Every known miss is
listed in `signoff/pending`.

## Targets

Sign-off figures come from a full `signoff run` on run route-probe (the flow
of commit 2a74d11 with an earlier clock-tree stage, hold repair at the fast
corner alone and the routing tail of 02e0a27, no ECO; see
`runs/backend-second-pass.rst`). Other figures name their run. Placed timing
uses ideal clocks and is an estimate.

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock, slow corner, OCV | 102.4 MHz, WNS >= 0 | setup -1.371 ns on 163 endpoints (long nets in u_frag); hold -1.392 ns slow, -0.332 ns fast (u_enqueue) | sign-off, route-probe | open |
| ingress input delay | 4.5 ns after ing_clk | setup +0.046 ns, hold +0.068 ns at the fast corner | sign-off, route-probe | met on route-probe, not signed off |
| egress output delay | 8.8 ns before eg_clk, 8 pF | setup +5.06 ns; hold +0.425 ns at the fast corner with the delay cells | sign-off, route-probe | met on route-probe, not signed off |
| TAP | 40% of TCK | tdo -0.127 ns at the slow corner, register on its own branch from the tck pad | sign-off, route-probe | open |
| SPI | 10 MHz, synchronised | test=spi passes; crossings pass | bench; sign-off | closed at RTL |
| modes | func, scan, bist | sdc, constrained, exceptions and crossings pass in all three; scan hold -2.005 ns at a chain's first flop | sign-off, route-probe | open |
| grant to segment header | at most 9 cycles | 7 | `bench_grant_to_header_cycles`; tests/latency gives 6 or 7 | closed at RTL |
| back-to-back 16-byte grants | no idle egress beat | 0 | `bench_egress_idle_beats` | closed at RTL |
| line-rate burst that fits | ing_xoff never high | 0 cycles | `bench_ingress_xoff_cycles` | closed at RTL |
| bench on the netlist | every run, BIST included | gatesim passes (17 of 17 runs' items) | sign-off, route-probe | met on route-probe |
| flops behind clock gates | at least 92% | 97.34% of 6,131 flops | `make gate-coverage` on the route-probe netlist | met |
| no SRAM enabled while idle | none | wrapper assertions never fired in 12 runs | bench | closed at RTL |
| idle and 25% load power | at most 15% and 40% of full load | not measured on the final netlist: OpenSTA stops reading its simulation's VCD ("stoll"), so the check fails; 13.5% and 37.7% on the synthesized netlist (estimate, commit 9ddfa7a) | `make power-ratio` on the route-probe netlist and SPEF | open |
| static IR drop | at most 1.6% at full-load power | VDD 2.1 mV (0.18%), VSS 2.3 mV (0.20%), full-load activity, six pads per rail | sign-off, route-probe | met on route-probe |
| clocks | 150 ps pin slew, port skew | 412 ps on 37 pins at the typical corner; port skew 1.22 ns against 1.2 ns (scan), 0.64 ns against 0.5 ns (ing_clk) | sign-off, route-probe | open |
| electrical | Liberty and SDC limits | 106 outputs over the kit's default 0.3 pF, 9 clock buffers with 16 sinks | sign-off, route-probe | open |
| routing | clean | 0 router and 0 antenna violations (route-probe and route-2) | sign-off; route-2 | met |
| LVS | clean | clean (SRAMs and pad cells as black boxes) | sign-off, route-probe | met on route-probe |
| DRC | clean | not judged: the run on route-probe had not finished its decks when these figures were taken | sign-off, route-probe | open |
| size | about 30,000 instances | 28,293 synthesized cells, 35,574 placed, 800,742 um2 of cells after routing | ci; route-probe | closed at synthesis |
| die | 1.4 tall to wide, 53% start | 2248 x 3147 um (7.07 mm2), core 1528 x 2423 um, 54.7% after placement | floorplan check | closed at placement |
| keep-out | 300 x 300 um north-east, top metals only | no cells, rows or shapes below TopMetal1 | floorplan check | closed at placement |
| pads | 73, by side | 73 on their sides | floorplan check | closed at placement |
| full scan | four chains on the data pads | 1505, 1505, 1505, 1504 flops; shift simulation passes on the route-probe netlist and fails with a cut chain | `make check-floorplan`, `scripts/scan_shift.sh` | met on route-probe |
| memory BIST | all groups through TAP and IJTAG | test=bist passes at RTL and in gatesim | bench; sign-off | met on route-probe |
| seal ring and fill | present | seal ring, metal fill and our own Activ and GatPoly fill in the route-probe GDS | finish stage | met on route-probe |

## Worst paths

From sign-off on route-probe, slow corner unless noted:

| check | slack | path |
|---|---|---|
| setup, func | -1.371 ns | u_frag.update_flow[2] to u_frag.backlog[177]: a sg13g2_buf_2 into 359 fF and a sg13g2_nor2_1 into 149 fF (1.9 ns slew) |
| hold, func | -1.392 ns (fast -0.332 ns) | u_enqueue.base_bytes[28] to u_enqueue.ctx_din_q[61] |
| hold, scan | -2.005 ns | ing_data[3] to u_frag.remain[214], the first flop of chain 3 |
| output setup, tdo | -0.127 ns | tck pad 0.86 ns, clock to output 0.42 ns, tdo pad into 3 pF 3.26 ns |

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
and fails if any step failed. Today it stops in the ECO stage's detailed route
(`runs/backend-second-pass.rst`).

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
