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

<img src="runs/e2.png" width="300" alt="routed design">

The final database of release 1.0 (run r1, whose layout picture is
byte-for-byte run e2's): the macro column down the middle with the SRAM
read capture registers in the band under each macro, the keep-out in the
north-east corner, ingress pads on the west and egress on the east.

**Status: release 1.0, not signed off.** Release 1.0 is commit d25c1c1
(tag `v1.0` names the commit that records it, whose design, flow and
sign-off files are d25c1c1's). RTL is frozen at commit 2ef5dd0 (see "RTL
freeze" below). The figures come from run r1: `make signoff` on 8 threads
from a clean checkout of d25c1c1 into an empty build folder, then
`signoff run --release`, `make handoff`, `make power-report` and
`make clock-report` on its build (record "Release 1.0" in `runs/`).
`make signoff`'s sign-off run, with `--record`, gave **SIGNOFF OPEN**:
28 checks pass (DRC with 863 KLayout rules and density, LVS, gatesim,
routing, antenna, IR, power, clocks and electrical among them) and slack
is open on the TDO output alone (-0.126 ns at the slow corner in every
mode, after three attempts), the one row in `signoff/pending`. The
release run gave **SIGNOFF FAIL** on that row alone, since the release
bars allow nothing open. Every own check of `make signoff` passed. The
design is not signed off while the TDO row stands. Open besides TDO: the
power ratios meet their limits but not the aims of 14% and 38%.

**Since release 1.0** (this commit's flow differs from the release's;
records "Twelfth back-end pass" and "Thirteenth back-end pass" in `runs/`):
the clock tree is built of sg13g2_buf_8 without dummy loads and sized to
its load after building; the core clock's top-level gates go to the side
roots unless their enables are tight; early leaves are lifted against the
latest register, with a fine pass of single buffers; the egress divider's
register is left out of the lifts and lifted only as far as eg_clk_div and
the scan-mode port skew need; the scan chains are reordered by clock leaf;
the floorplan blocks the pockets beside the narrower SRAMs; and the route
stage legalizes its electrical repairs and routes afresh, keeps delay
cells for hold alone, recovers power on paths with slack and sizes up
cells on setup paths in its ECO round. Run rc5 (`make signoff` from a
clean clone of 9c19a54, 8 threads, record "Thirteenth back-end pass")
measured, against release 1.0: full-load standard-cell power 12.247 mW
(14.532), idle 12.6% and quarter load 38.2% of it (14.6% and 39.2%;
estimates), 744 hold cells (1,849), 776,543 um2 of cells (825,069) and
clk_core skew 1.166 ns (1.378); DRC and LVS pass. Its sign-off verdict
was FAIL: register setup misses by 0.640 ns at the slow corner (265
endpoints, a register launched late through a leaf lift's delay cell that
drove the wire to a far-sink twin), the egress divider's register breaks
the scan-mode port skew (1.660 against 1.2 ns), and scan flops beside the
keep-out draw 15 NWell and pSD shapes into it. The fixes for those three (twins
with their own copy of the lift's delay cells, the divider lifted to
within 1.1 ns of the mean, a 1 um placement margin at the keep-out) and
the ECO round's setup sizing came after rc5 and have been tried on trial
runs only: on run dw (rc5's placement, the tree, route and finishing of
4d28ca1) sign-off's clocks and electrical checks pass, slack is open on
tdo alone with register setup at +0.092 ns (the release aims at +0.15),
and clk_core's skew is 0.877 ns. The pending row is keyed on sign-off's
output setup items at the slow corner (`output_setup/*/slow_1p08V_125C`),
with rc5's figure for tdo (-0.094 ns). Each such item holds every output
port of its mode, so the row covers the output setup of every output at the
slow corner, not tdo's alone, and a setup miss there on any other output
(egress, ing_xoff, spi_miso or irq_n) would read OPEN as well. Every other
slack miss fails sign-off. Each run record lists the failing endpoints of
those items, so that a reader sees that tdo alone fails. This flow is not a
release, and every other figure in this README is release 1.0's.

## Targets

Figures come from run r1, the release 1.0 run (commit d25c1c1, RTL of
2ef5dd0): `make signoff`'s sign-off run with `--record` and its own
checks; a few rows also give run v1's figure for comparison. Power figures are estimates from a zero-delay simulation at
the typical corner.

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock, slow corner, OCV | 102.4 MHz, WNS >= 0 | r1: every path but tdo met in func, scan and bist at every corner: worst setup +0.310 ns (u_frag.commit_read_flow[1] to u_frag.backlog[63], slow), worst hold +0.060 ns in func and bist and +0.044 ns in scan (fast) | sign-off | met |
| scan inputs at the chain heads | setup in func and bist | r1: met (v1: -1.767 ns through the ingress bit's hold cells) | sign-off | met |
| reset in scan mode | removal met | r1: +0.265 ns at the fast corner (v1: -0.299 ns at 47 pins) | sign-off | met |
| TAP | 40% of TCK | r1 (as e2 and v1): tdo -0.126 ns at the slow corner in all three modes; the pads take 4.33 of the 4.70 ns, three attempts made; met up to 19.4 MHz | sign-off | open |
| egress output delay | 8.8 ns before eg_clk, 8 pF | r1: setup and hold met on every egress output at every corner | sign-off | met, not signed off |
| SPI | 10 MHz, synchronised | test=spi passes; crossings pass | bench; sign-off | closed at RTL |
| modes | func, scan, bist | r1: sdc, constrained, exceptions and crossings pass in all three | sign-off | met |
| grant to segment header | at most 9 cycles | 7; 8 for a head on a cell's last byte with two bytes of its frame left | `bench_grant_to_header_cycles`; tests/latency gives 6 or 7; bench run segment_gap | closed at RTL |
| back-to-back 16-byte grants | no idle egress beat | 0 | `bench_egress_idle_beats` | closed at RTL |
| line-rate burst that fits | ing_xoff never high | 0 cycles | `bench_ingress_xoff_cycles` | closed at RTL |
| bench on the netlist | every run, BIST included | r1: gatesim passes (24 of 24 items) | sign-off | met |
| flops behind clock gates | at least 92% | 97.46% of 6,137 flops | `make gate-coverage` on r1's final netlist | met |
| no SRAM enabled while idle | none | wrapper assertions never fired in 12 runs | bench | closed at RTL |
| idle and 25% load power | at most 15% and 40% of full load | r1: idle 14.6% and 25% load 39.2% of 14.532 mW (2.124 and 5.698 mW) (estimates: typical corner, r1's final netlist and SPEF; v1: 14.2% and 39.1%); the aims of 14% and 38% are not met | `make power-ratio` | met |
| static IR drop | at most 1.6% at full-load power | r1: 0.163% on VDD and 0.147% on VSS, six pads per rail | sign-off | met |
| clocks | 150 ps pin slew, port skew | r1: every item passes in every mode and corner (30 of 30) | sign-off | met |
| electrical | Liberty and SDC limits | r1: no capacitance, slew or fanout miss at any corner (worst fanout 5); 28 of 28 items | sign-off | met |
| routing | clean | r1: routing and antenna pass: 0 open nets, 0 violations, 0 antenna violations | sign-off | met |
| LVS | clean | r1: passes (27 of 27 items; SRAMs and pad cells as black boxes) | sign-off | met |
| DRC | clean | r1: every rule passes on its GDS (863 KLayout rules and density, with the keep-out cleared of fill), the SRAMs and pad cells as black boxes | sign-off | met |
| size | about 30,000 instances | 28,375 synthesized cells by the synthesis report; r1: 825,069 um2 of cells after routing, among them 1,849 hold cells (v1: 895,241 um2 and 6,208) | sign-off; route stage | closed at synthesis |
| die | 1.4 tall to wide, 53% start, at most 7,082,101 um2 | 2249 x 3149 um (7.08 mm2), core 1528.80 x 2422.98 um | floorplan stage; sign-off goals | closed at RTL freeze |
| keep-out | 300 x 300 um north-east, top metals only | r1: no cells, rows or Metal1 to Metal5 shapes in the database, and nothing below TopMetal1 in the GDS (160 fill cells beside it taken out by finishing) | `make check-final`, `make check-keepout` | met |
| pads | 73, by side | 73 on their sides | floorplan check | closed at placement |
| full scan | four chains on the data pads | 1507, 1506, 1506, 1506 flops; shift simulation passes on r1's final netlist and fails with a cut chain | `make scan-shift` | met |
| memory BIST | all groups through TAP and IJTAG | test=bist passes at RTL and in gatesim; on r1's final netlist all nine memories read PASS, and with a stuck bit in bank 2 only bank 2 reads FAIL | bench; sign-off; `make bist-log` | met |
| four-state reset | no control output unknown | 8 outputs known over 2,000 cycles in Icarus on the RTL and on r1's final netlist; fails without a reset | `make xcheck`, `make xcheck-netlist` | met |
| seal ring and fill | present | seal ring, metal fill and our own Activ and GatPoly fill in r1's GDS | finish stage | met |

## Worst paths

From `make signoff`'s sign-off run of run r1, slow corner unless noted.

| check | slack | path |
|---|---|---|
| output setup, tdo, every mode | -0.126 ns | tck pad, the TDO register's clock to output, tdo pad into 3 pF |
| setup, register to register | +0.310 ns | u_frag.commit_read_flow[1] to u_frag.backlog[63] |
| hold, func and bist, fast | +0.060 ns | u_spi.address_ready to u_spi.read_shift[0] |
| hold, scan, fast | +0.044 ns | scan_en to u_enqueue.ctx_dout[31]/SCE |
| removal, scan, fast | +0.265 ns | rst_n to u_clkrst.u_core_rst.stage1/RESET_B |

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
failure. It took 11 minutes on 8 threads on a clean clone of a11aa8c
(release 1.0), and 7 minutes through `.ci/run` with an empty HOME on a
clean clone of 4558f38.

Other targets: `make bench` and `make bench-bad` (the testbench runs alone,
and its RTL monitors on faulty copies), the flow stages
`make synth floorplan pdn place spread dft cts hold scan_hold route finish`,
`make model` (the Murphi models), `make latency`, `make unit-frag`,
`make checks` and `make checks-bad` (the four-state reset check, the power
ratios and clock-gate coverage, and their seen failures), `make xcheck-netlist`,
`make scan-shift`, `make check-final`, `make check-keepout`, `make bist-log`
and the bad input of each, `make hold-cells` (hold cells by mode and cause),
`make area-report` (standard-cell area by class), `make check-scan-reorder-bad`,
`make clock-report` (which lists the egress divider's register apart from
clk_core's registers and gives the skew both ways), `make power-report`,
`make handoff` and
`make signoff`. That target builds every stage to the GDS, runs the full
sign-off with `--record`, then the project's own checks and their bad inputs,
and fails if any step failed. On run r1 (release 1.0, 8 threads, a clean
checkout of d25c1c1) it took 3 h 44 min: the stages 1 h 56 min (route
68 min, its ECO edits and their reroute included; finishing 29 min), the
sign-off run 80 min with 8 jobs, DRC 80 of them, and the own checks
28 min, while the machine also ran other jobs.

## Hand-off views

`make handoff` writes the views into `build/handoff/`, named by the commit,
and reads each one back with the tool that uses it. From the final
database of run r1 (release 1.0, commit d25c1c1):

| view | size | note |
|---|---|---|
| GDS, sealed and filled | 112.2 MB | |
| netlist, logic only | 5.2 MB | |
| netlist with supply pins and physical-only cells | 13.3 MB | |
| abstract LEF | 10 kB | outline, bond-pad pins, obstructions |
| SPEF, slow, typical and fast | 49.7 MB each | one nominal extraction under three names: the kit's OpenRCX rules are nominal only |
| SDC, func, scan and bist | 17 kB each | clocks propagated |
| Liberty timing model, slow, typical and fast | 25 kB each | func mode, one corner a session, no board driver on the clock ports; no arcs to the egress outputs, whose clock is made inside the chip |
| power report, BIST log and fault run, clock report | 1 to 7 kB each | from `make power-report`, `make bist-log`, `make clock-report` |

Power by workload on run r1's final netlist and extraction (estimates:
activity from a zero-delay simulation of the 20 us window of each bench
run):

| run | corner | standard cells | SRAMs | pads on VDD | pads on IOVDD | total |
|---|---|---|---|---|---|---|
| test=full_load | typical | 14.450 mW | 0.856 mW | 0.050 mW | 21.979 mW | 37.334 mW |
| test=load25 | typical | 5.663 mW | 0.128 mW | 0.046 mW | 9.602 mW | 15.439 mW |
| test=idle | typical | 2.105 mW | 0.004 mW | 0.018 mW | 5.247 mW | 7.374 mW |
| test=full_load | slow | 11.750 mW | 0.730 mW | 0.039 mW | 18.037 mW | 30.556 mW |
| test=load25 | slow | 4.615 mW | 0.129 mW | 0.036 mW | 7.880 mW | 12.660 mW |
| test=idle | slow | 1.712 mW | 0.025 mW | 0.014 mW | 4.306 mW | 6.057 mW |

The power report's standard-cell figures differ a little from `make
power-ratio`'s (14.450 against 14.532 mW at full load, over the same
window); the two come from separate simulations and scripts, and the
cause of the 0.6% difference has not been traced.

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
