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

<img src="runs/rc9.png" width="300" alt="routed design">

The final database of run rc9 (this commit's RTL and flow): the macro
column down the middle with the SRAM read capture registers in the band
under each macro, the keep-out in the north-east corner, ingress pads on
the west and egress on the east.

**Status: not signed off; one pending row open.** Release 1.0 is commit
d25c1c1 (tag `v1.0` names the commit that records it; RTL of 2ef5dd0), and
its hand-off views and release record stand (record "Release 1.0" in
`runs/`); its GDS breaks the kit's TM2.bR (see "Known issues"). Since then
the RTL has four datapath repairs (see "RTL freeze" below) and the flow the
changes of the twelfth to sixteenth back-end passes. The figures in this
README come from run rc9: `make finish` on 8 threads from a clean clone of
e36afc0 into an empty build folder, then `make signoff` of a234276 in that
build, whose design and flow files are e36afc0's, so that it rebuilt no
stage (record "Sixteenth back-end pass" in `runs/`), unless a row names
release 1.0's run r1 or an earlier run. Its sign-off run, with `--record`,
gave **SIGNOFF OPEN**: 27 checks pass, among them DRC (the kit's KLayout
rules and density), LVS (27 of 27), gatesim, clocks, electrical, routing,
antenna, IR, crossings, mutants and coverage, and slack is open on the one
pending row alone: tdo misses its output setup at the slow corner by 0.094
ns in every mode (1 of 22 output endpoints). Every other setup, hold,
recovery and removal check is met in every mode at every corner. Every own
check of `make signoff` passed on rc9's build, `make check-tm2` among them.
SIGNOFF OPEN is not a sign-off, and `--release` admits no open row.

The pending row for tdo is keyed on sign-off's output setup items at the
slow corner (`output_setup/*/slow_1p08V_125C`). Each such item holds every
output port of its mode, so the row covers the output setup of every output
at the slow corner, not tdo's alone, and a setup miss there on any other
output (egress, ing_xoff, spi_miso or irq_n) would read OPEN as well. Every
other slack miss fails sign-off.

Also open: clk_core's skew at the registers (1.310 ns on rc9), the cell
area after routing (782,511 um2) and the hold cells (941) are over
the aims of 1.0 ns, 770,000 um2 and 900 set for the next release, and
register setup (+0.008 ns) is under its aim of +0.15 ns. A segment that
carries only its frame's last two bytes from a cell's last byte is held a
beat although it need not be (8 cycles to its header, within the 9). Sign-off's
twelve runs carry short forms of all four datapath repairs' runs, but the short form of
`ingress_reset_clear` in `resets` can fail only under `make bench`'s RTL
monitors, since at the pins the old asynchronous clear and the new one drop
the same frames and grants.

To rebuild release 1.0, check out `v1.0` and run `make signoff`. To rebuild
rc9's result, check out e36afc0, or this commit, whose RTL and flow are
e36afc0's, and run `make signoff`.

## Targets

Figures come from run rc9 (commit e36afc0's design and flow): `make
signoff`'s sign-off run with `--record` and the own checks on its build. Power figures are
estimates from a zero-delay simulation at the typical corner.

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock, slow corner, OCV | 102.4 MHz, WNS >= 0 | rc9: setup met on every register path in every mode and corner, worst +0.008 ns (u_mbist_g0.bist_men to the gate of clock_gate_twin_27, func, slow); hold met in every mode and corner, worst +0.043 ns (ing_data[15] to u_ingress.beat_data[15], func and bist, fast) and +0.060 ns in scan (fast); scan_en's hold in scan +0.427 ns (fast) | sign-off | met |
| scan inputs at the chain heads | setup in func and bist | rc9: met (flow extraction: setup +1.549 ns, hold +0.133 ns at the worst head) | sign-off; route stage | met |
| reset in scan mode | removal met | rc9: met at sign-off; two delay cells ahead of the core reset's bypass mux (removal -0.522 to +0.220 ns in the flow's extraction) | sign-off; route stage | met |
| scan enable in scan mode | hold met | rc9: met at sign-off (every scan-mode hold item passes; rc8: +1.140 ns slow, +0.427 ns fast from scan_en); four delay cells at the root of scan_en's tree (-1.452 to +0.271 ns in the flow's stricter check) | sign-off; route stage | met |
| TAP | 40% of TCK | rc9 (as rc5, rc7 and rc8): tdo -0.094 ns at the slow corner in all three modes, 1 of 22 output endpoints; the pads take most of the 4.70 ns, three attempts made (r1: -0.126 ns) | sign-off | open |
| egress output delay | 8.8 ns before eg_clk, 8 pF | rc9: setup and hold met on every egress output at every corner | sign-off | met, not signed off |
| SPI | 10 MHz, synchronised | test=spi passes; crossings pass | bench; sign-off | closed at RTL |
| modes | func, scan, bist | rc9: sdc, constrained, exceptions and crossings pass in all three | sign-off | met |
| grant to segment header | at most 9 cycles | 7; 8 for a head on a cell's last byte with two bytes of its frame left | `bench_grant_to_header_cycles`; tests/latency gives 6 or 7; bench run segment_gap | closed at RTL |
| back-to-back 16-byte grants | no idle egress beat | 0 | `bench_egress_idle_beats` | closed at RTL |
| line-rate burst that fits | ing_xoff never high | 0 cycles | `bench_ingress_xoff_cycles` | closed at RTL |
| bench on the netlist | every run, BIST included | rc9: gatesim (24 of 24 items), bench (17 of 17), coverage and mutants pass with this commit's bench, whose twelve sign-off runs carry short forms of the four datapath repairs' runs; the four standalone runs run at RTL only | sign-off | met |
| flops behind clock gates | at least 92% | 97.50% of 6,153 flops | `make gate-coverage` on rc9's final netlist | met |
| no SRAM enabled while idle | none | wrapper assertions never fired in 16 runs | bench | closed at RTL |
| idle and 25% load power | at most 15% and 40% of full load | rc9: idle 12.2% and 25% load 38.1% of 12.387 mW (1.508 and 4.721 mW) (estimates: typical corner, rc9's final netlist and SPEF; r1: 14.6% and 39.2% of 14.532 mW) | `make power-ratio` | met |
| static IR drop | at most 1.6% at full-load power | rc9: 0.10% on VDD and 0.08% on VSS, six pads per rail | sign-off | met |
| clocks | 150 ps pin slew, port skew | rc9: 30 of 30 items; worst clock pin slew 120.8 ps at the typical corner (u_frag.backlog[951]); clk_core's skew at the registers 1.310 ns (func, slow, `make clock-report`) | sign-off | met |
| electrical | Liberty and SDC limits | rc9: no capacitance, slew or fanout miss at any corner; 28 of 28 items | sign-off | met |
| routing | clean | rc9: routing and antenna pass: 0 overflow, 0 router violations, 0 antenna violations | sign-off | met |
| LVS | clean | rc9: passes (27 of 27 items; SRAMs and pad cells as black boxes) | sign-off | met |
| DRC | clean | rc9: every rule of sign-off's deck passes on its GDS (3 of 3 items, with the keep-out cleared of fill), the SRAMs and pad cells as black boxes; the kit's TM2.bR, which that deck does not report, has no marker on rc9's GDS (`make check-tm2`) | sign-off; `make check-tm2` | met |
| size | about 30,000 instances | 28,517 synthesized cells by the synthesis report; rc9: 782,511 um2 of cells after routing (42,537 cells), among them 941 hold cells and the 4 delay cells on scan_en | sign-off; route stage; `make area-report`, `make hold-cells` | closed at synthesis |
| die | 1.4 tall to wide, 53% start, at most 7,082,101 um2 | 2249 x 3149 um (7.08 mm2), core 1528.80 x 2422.98 um, frozen with the RTL; 53.15% at the start with rc9's cells | floorplan stage; sign-off goals | met |
| keep-out | 300 x 300 um north-east, top metals only | rc9: no cells, rows or Metal1 to Metal5 shapes in the database, and nothing below TopMetal1 in the GDS (1,208 top-metal shapes) | `make check-final`, `make check-keepout` | met |
| pads | 73, by side | 73 on their sides | floorplan check | closed at placement |
| full scan | four chains on the data pads | 1511, 1510, 1510, 1510 flops; shift simulation passes on rc9's final netlist and fails with a cut chain | `make scan-shift` | met |
| memory BIST | all groups through TAP and IJTAG | test=bist passes at RTL and in gatesim; on rc9's final netlist all nine memories read PASS, and with a stuck bit in bank 2 only bank 2 reads FAIL | bench; sign-off; `make bist-log` | met |
| four-state reset | no control output unknown | 8 outputs known over 2,000 cycles in Icarus on the RTL and on rc9's final netlist; fails without a reset | `make xcheck`, `make xcheck-netlist` | met |
| seal ring and fill | present | seal ring, metal fill and our own Activ and GatPoly fill in rc9's GDS | finish stage | met |

## Worst paths

From `make signoff`'s sign-off run of run rc9, slow corner unless noted.

| check | slack | path |
|---|---|---|
| output setup, tdo, every mode | -0.094 ns | tck pad, the TDO register's clock to output, tdo pad into 3 pF |
| setup, register to register | +0.008 ns | u_mbist_g0.bist_men to the gate of clock_gate_twin_27 |
| setup, register to register | +0.024 ns | u_frag.segment_read_flow[0] to u_frag.backlog[159] |
| hold, func and bist, fast | +0.043 ns | ing_data[15] to u_ingress.beat_data[15] |
| hold, scan, fast | +0.060 ns | u_ijtag.g_group[1].g_fail[1].u_fail_sync.stage1 to its second stage |

## Known issues

Misses of the kit's rules or of the project's own limits that the sign-off
command does not show, by the name of the item:

| item | where | figure | state |
|---|---|---|---|
| `skagit_chip:drc:rule/TM2.bR` (the kit's layout rules, TopMetal2: 5.0 um beside a line wider than 5.0 um over a run of more than 50 um) | release 1.0 (`v1.0`) and every layout up to run rc8: the core ring's VDD and VSS wires, 10 um wide, 4 um apart along the south and north sides of the core | 2 markers, 4.000 um over 1,560.80 um at (1,124.40, 344.88) and (1,124.40, 2,803.86) um, by `make check-tm2` on the placed database of 7197d9c (same ring and outline as release 1.0; not run on release 1.0's GDS) | broken in release 1.0; met from e36afc0: ring wires 6 um apart, no marker on rc9's final GDS |

Sign-off's DRC runs the kit's deck, whose TM2.bR finds no marker even on two
10 um lines 4 um apart (`tests/cases/tm2_space_bad.py`); `make check-tm2`
(`scripts/tm2/check_tm2.py`) holds the GDS to the rule instead, in `make
signoff` on the final GDS and in CI on the placed database.

## RTL freeze

The RTL was frozen at commit 2ef5dd0 for release 1.0, and later RTL changes
need a reason from a report, a review or a failing test. Four datapath
defects, each shown by a bench run that fails on the frozen RTL, changed it
after the release (record "Fourteenth back-end pass" in `runs/`):

| defect | mend | bench run |
|---|---|---|
| a grant waited for 255 more frames when the frame after it was resolved while the frame before it waited for its commit | the grant goes once the resolved count has reached its stamp (modulo 256) | `grant_turn` |
| a segment starting on a cell's last byte with two bytes of its frame left paused one beat inside itself | its first header beat is held one egress beat | `segment_gap` |
| line-rate 6-byte frames overflowed the frame FIFO while a segment read 6-byte frames | the commit fires once the last write has left the write buffer, and frees its slot as it fires | `short_frames` |
| INGRESS_RESET cleared clk_core registers asynchronously in mid-cycle, on paths no timing check covered | the FIFO read side is cleared at a clk_core edge | `ingress_reset_clear` |

The outline was derived at the freeze for 53% starting utilization
(standard cells 507,950 um2 and SRAMs 1,412,377 um2 over the core less the
300 x 300 um keep-out) and is kept since. With the repaired RTL's 508,545
um2 of cells it starts at 53.15%.

| item | value |
|---|---|
| die | 2249 x 3149 um, 7,082,101 um2, height to width 1.400 |
| core | 1528.80 x 2422.98 um, 3,704,253 um2 (3,614,253 um2 less the keep-out) |
| synthesized cells | 28,517 |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks, every
run of the testbench (`make bench`: sign-off's bench takes twelve runs at
most, and four more are the datapath repairs' runs), the in-chip latency test, the control unit bench in Verilator and in Icarus (`make unit-control`), the flow through global placement, `signoff run
--early` on the placed database, the floorplan check with its seen
failure, and the TopMetal2 check (`make check-tm2-placed`: the placed
database streamed to GDS) with its seen failure. Through `.ci/run` with an
empty HOME it took 7 minutes on a clean clone of 4558f38, and 11 min 31 s
on a clean clone of e900a27 while a route stage shared the machine.

Other targets: `make bench` and `make bench-bad` (the testbench runs alone,
and its RTL monitors on faulty copies), the flow stages
`make synth floorplan pdn place spread dft cts hold scan_hold route finish`,
`make model` (the Murphi models), `make latency`, `make unit-frag`, `make unit-control`,
`make checks` and `make checks-bad` (the four-state reset check, the power
ratios and clock-gate coverage, and their seen failures), `make xcheck-netlist`,
`make scan-shift`, `make check-final`, `make check-keepout`, `make check-tm2`
(TopMetal2 space beside wide lines, the kit's TM2.bR), `make bist-log`
and the bad input of each, `make hold-cells` (hold cells by mode and cause),
`make area-report` (standard-cell area by class), `make check-scan-reorder-bad`,
`make clock-report` (which lists the egress divider's register apart from
clk_core's registers and gives the skew both ways), `make power-report`,
`make handoff` and
`make signoff`. That target builds every stage to the GDS, runs the full
sign-off with `--record`, then the project's own checks and their bad inputs,
and fails if any step failed. On run rc9 (8 threads, a clean clone) it
took 3 h 38 min: the stages 1 h 55 min, the sign-off run 77 min with 8
jobs, nearly all of it DRC (4,591 s), and the own checks 26 min, while the machine also
ran CI for part of the stages. On rc8 the route stage took 61 min, its
ECO edits and their reroute included, and finishing 27 min.

## Hand-off views

`make handoff` writes the views into `build/handoff/`, named by the commit,
and reads each one back with the tool that uses it. From the final
database of run r1 (release 1.0, commit d25c1c1; its GDS breaks the kit's
TM2.bR, see "Known issues"):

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
