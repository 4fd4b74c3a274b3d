Runs
====

One row for each run of the flow that decided something. WNS and TNS are
setup at the slow corner in ``func``, hold is the worst hold slack at the same
corner, and area is standard-cell area without fill. Placed figures use ideal
clocks and placement parasitics, so they are estimates until the clock tree
and extraction. DRC is sign-off's DRC check, the kit's deck, which does not
report the kit's TM2.bR: every layout up to rc8 breaks that rule on the core
ring (record "Sixteenth back-end pass"), and from rc9 ``make check-tm2``
holds the GDS to it. A record of each deciding run is in this folder.

.. list-table::
   :header-rows: 1
   :widths: 10 14 9 9 8 8 9 8 11 8 14

   * - run
     - RTL
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - hold cells
     - record
   * - place-1
     - top, wrappers and empty units
     - place
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Trial synthesis and placement
   * - place-2
     - first full RTL (28,487 cells)
     - place
     - +0.177
     - 0
     - -0.80
     - n/a
     - n/a
     - 35,078 cells
     - n/a
     - Trial synthesis and placement
   * - place-3
     - 28,142 cells
     - place
     - +0.676
     - 0
     - -0.80
     - n/a
     - n/a
     - 34,770 cells
     - n/a
     - Trial synthesis and placement
   * - place-4
     - 28,269 cells, ABC without the period
     - place
     - +0.838
     - 0
     - -0.80
     - n/a
     - n/a
     - 34,839 cells
     - n/a
     - Trial synthesis and placement
   * - place-5
     - 27,781 cells, ABC with the period
     - place
     - +0.638
     - 0
     - -0.80
     - n/a
     - n/a
     - 549,299
     - n/a
     - Trial synthesis and placement
   * - spread
     - 4e9e32c
     - place
     - n/a
     - n/a
     - n/a
     - 2,088 before, 0 after
     - n/a
     - n/a
     - n/a
     - First back-end pass
   * - cts
     - 4e9e32c
     - cts
     - +0.091
     - 0
     - -3.38
     - n/a
     - n/a
     - 731,737
     - n/a
     - First back-end pass
   * - hold
     - 4e9e32c
     - hold (func and scan)
     - n/a
     - n/a
     - +0.083 (fast)
     - n/a
     - n/a
     - 765,555
     - n/a
     - First back-end pass
   * - route-1
     - 4e9e32c
     - detailed route, 2 passes
     - -2.55 (sign-off)
     - n/a
     - -0.785 (sign-off)
     - 0
     - 25,240
     - 810,714
     - n/a
     - First back-end pass
   * - ci-2846cde
     - 2846cde
     - place
     - +0.633
     - 0
     - -0.80
     - n/a
     - n/a
     - 35,031 cells
     - n/a
     - the power-gating RTL, from make ci on a clean checkout
   * - place-6
     - 9ddfa7a, flow of 2a74d11 (density 0.45)
     - place
     - -0.395
     - -13.32
     - -0.79
     - n/a
     - n/a
     - 562,105
     - n/a
     - Second back-end pass
   * - route-probe
     - 9ddfa7a, flow of 2a74d11 with an earlier clock stage and hold at the fast corner alone
     - detailed route, no ECO
     - -1.371 (sign-off)
     - -52.26 (sign-off)
     - -2.005 (sign-off, scan)
     - 0
     - 0, no antenna violation
     - 800,742
     - n/a
     - Second back-end pass; full sign-off run on it
   * - route-2
     - 9ddfa7a, clean checkout of a5f08c6
     - detailed route
     - -0.202 (global route)
     - -0.202 (global route)
     - -0.005 (global route)
     - 0
     - 0, no antenna violation
     - 808,996
     - n/a
     - Second back-end pass
   * - eco-2
     - 9ddfa7a, flow of 10481e3 on route-2
     - ECO, stopped in detailed route
     - -1.121 before (flow extraction)
     - n/a
     - -0.896 before
     - n/a
     - 602,981, then 594,292
     - n/a
     - n/a
     - Second back-end pass
   * - eco-3
     - 9ddfa7a, flow of 32c0fff on route-2
     - ECO with a whole-design reroute
     - -1.972 (flow extraction, -1.121 before)
     - -70.84
     - -0.397 (-0.896 before)
     - 0
     - 0, no antenna violation
     - n/a
     - n/a
     - Second back-end pass
   * - full-1
     - 9ddfa7a, clean checkout of e41870a, ``make signoff``
     - every stage to the GDS, full sign-off, own checks
     - -2.687 (sign-off)
     - -146.4 (sign-off)
     - -0.688 (sign-off; scan -1.216)
     - 0
     - 0, no antenna violation; decks: see record
     - n/a
     - n/a
     - Third back-end pass
   * - route-a
     - 9ddfa7a, flow of 4288363 with lift to the 95th percentile, no twins
     - detailed route
     - -0.361 (flow extraction)
     - -4.43
     - -0.128
     - 0
     - 0, 1 antenna violation
     - 875,769
     - n/a
     - Third back-end pass
   * - route-b
     - 9ddfa7a, flow of 4288363 without the tree's twins and leaf drivers
     - detailed route, sign-off of its timing
     - -0.351 (flow extraction); -0.934 (sign-off)
     - -5.88; -41.6 (sign-off)
     - -0.295; -0.172 fast (sign-off; scan -0.861)
     - 0
     - 0, no antenna violation
     - 832,830
     - n/a
     - Third back-end pass
   * - eco-4
     - 9ddfa7a, ECO of 4288363 on route-b
     - ECO with a whole-design reroute
     - -1.083 (flow extraction, -0.351 before)
     - -7.97
     - -0.287 (-0.295 before)
     - 0
     - 0, no antenna violation
     - n/a
     - n/a
     - Third back-end pass
   * - full-2
     - 2ef5dd0, ``make signoff`` from a clean checkout
     - stopped at the route stage's global-route gate
     - -2.078 (global route, after repair; -3.908 before)
     - n/a
     - -0.505 (global route; -2.391 before)
     - 0
     - n/a
     - n/a
     - n/a
     - Fourth back-end pass
   * - twins
     - 2ef5dd0, clock tree, hold and scan hold of b6ce595 on full-2's dft database
     - global route of the route stage, before repair
     - -1.751
     - n/a
     - -1.319 (TNS -181.6)
     - 0
     - n/a
     - n/a
     - n/a
     - Fourth back-end pass
   * - route-x
     - 2ef5dd0, full-2's route stage continued past the gate
     - detailed route; stopped when the machine was replaced
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router violations; antenna not reached
     - n/a
     - n/a
     - Fourth back-end pass
   * - eco-5
     - 9ddfa7a, ECO trials on route-b
     - ECO with incremental and whole-design reroutes
     - -1.389 (flow extraction, -0.351 before)
     - n/a
     - n/a
     - 0
     - 0 after the whole-design reroute; incremental: 597,695
     - n/a
     - n/a
     - Fourth back-end pass
   * - grt-1
     - 2ef5dd0, clock tree timed on a global route, no split by side
     - clock tree; hold stopped
     - -0.205 (tdo; global route)
     - -0.205
     - -4.298; 2,565 hold endpoints at the hold stage
     - 0
     - n/a
     - n/a
     - n/a
     - Fifth back-end pass
   * - grt-2
     - 2ef5dd0, as grt-1 with the core clock split by side, 4 threads
     - clock tree; hold on global-route wires, stopped by GRT-0116
     - -0.205 (tdo; global route)
     - -0.205
     - -2.661 after hold repair (1,444 endpoints before)
     - congestion at the incremental route
     - n/a
     - n/a
     - n/a
     - Fifth back-end pass
   * - route-s
     - 2ef5dd0, flow of fba99fc, 8 threads, from an empty build
     - detailed route
     - -0.124 (flow extraction, tdo); -0.205 at global route
     - -0.697
     - -0.158 (SRAM pins)
     - 0
     - 0, no antenna violation
     - 806,978
     - n/a
     - Fifth back-end pass
   * - route-s sign-off
     - 2ef5dd0, flow of fba99fc, final database of route-s
     - full ``signoff run``
     - -2.439 (sign-off; a scan-only path, functional -0.421)
     - -17.78
     - -0.151 (-0.051 fast; scan -0.036 fast)
     - 0
     - every rule passes
     - 806,978
     - n/a
     - Fifth back-end pass
   * - sdc-1
     - route-s's database, false path from the scan inputs to SCD
     - diagnostic sign-off of the timing checks
     - -0.421
     - -15.19
     - -0.151
     - n/a
     - n/a; crossings fail (4 unlisted)
     - n/a
     - n/a
     - Fifth back-end pass
   * - sdc-2
     - route-s's database, false path to every SCD in func and bist
     - diagnostic sign-off of the timing checks
     - -0.421
     - n/a
     - -0.151
     - n/a
     - n/a; constrained fails (unbounded chain crossings)
     - n/a
     - n/a
     - Fifth back-end pass
   * - full-3
     - 2ef5dd0, ``make signoff`` on a clean checkout of 00625dc, 8 threads
     - every stage, full ``signoff run``, own checks
     - -2.439 (sign-off, as route-s)
     - -17.78
     - -0.151 (as route-s)
     - 0
     - every rule passes; LVS passes
     - 806,978
     - n/a
     - Sixth back-end pass
   * - heads-1
     - 2ef5dd0, chains from ingress registers, route-stage margins, 4 threads
     - detailed route (ECO not run), sign-off of slack, clocks, electrical
     - -0.126 (sign-off, tdo only; registers +0.181)
     - -0.126 (flow extraction)
     - +0.222 (fast +0.048; scan +0.027 fast)
     - 0
     - 0, no antenna violation
     - 899,146
     - n/a
     - Sixth back-end pass
   * - sizes-1
     - as heads-1, clock-tree buffers sized by slew, 4 threads
     - detailed route (ECO not run), sign-off of slack, clocks, electrical
     - -0.758 (sign-off, chain heads' scan inputs)
     - -0.124 (flow extraction, tdo)
     - +0.040 (flow extraction); scan -0.020 fast
     - 0
     - 0, no antenna violation
     - 840,967
     - n/a
     - Sixth back-end pass
   * - heads-8
     - as heads-1 on 8 threads, from full-3's placed database
     - read up to the first detailed route and antenna check
     - -0.205 (global route, tdo), as heads-1
     - n/a
     - +0.103 (global route), as heads-1
     - 0
     - 0 after the first detailed route; 43 antenna nets, as heads-1
     - n/a
     - n/a
     - Sixth back-end pass
   * - lift-1
     - 2ef5dd0, flow of 0c04f80 (gate outputs buffered, ingress port lift), 8 threads
     - clock tree; stopped in the scan hold stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Seventh back-end pass
   * - full-4
     - 2ef5dd0, ``make signoff`` on a clean checkout of 41c15af, 8 threads
     - every stage, full ``signoff run``, own checks
     - -0.126 (sign-off, tdo only; registers +0.216)
     - -0.124 (flow extraction)
     - +0.102 (fast +0.057; scan +0.090 fast)
     - 0
     - every rule passes; LVS passes
     - 893,155
     - 6,245
     - Seventh back-end pass
   * - pins-1
     - as full-4, a buffer at each SRAM pin and a 10% hold buffer limit at the route stage, 4 threads
     - detailed route (ECO not run), sign-off of slack, clocks, electrical
     - -0.126 (sign-off, tdo only; registers +0.082)
     - -0.124 (flow extraction)
     - +0.072 (fast +0.090); scan removal -0.040 fast
     - 0
     - 0, no antenna violation
     - 902,747
     - n/a
     - Seventh back-end pass
   * - t1
     - as full-4, its ECO stage's rerouted database finished, 8 threads
     - finishing, sign-off of slack, clocks, electrical; power ratios
     - -0.1265 (sign-off, tdo); scan removal -0.077 fast
     - n/a
     - n/a
     - 0
     - 0, no antenna violation
     - n/a
     - n/a
     - Eighth back-end pass
   * - eco-1
     - 2ef5dd0, ``make signoff`` on 78c3a53 from full-4's databases up to the route stage, 8 threads
     - ECO (rerouted design dropped), finishing, full ``signoff run``, own checks
     - -0.126 (sign-off, tdo only), as full-4
     - -0.124 (flow extraction)
     - as full-4
     - 0
     - as full-4
     - 893,155
     - 6,245
     - Eighth back-end pass
   * - base
     - 2ef5dd0, flow of 98515e7 (full-4's) rebuilt on a new machine, 8 threads to placement, 4 from the scan stage
     - route
     - -0.124 (flow extraction, tdo only)
     - -0.124
     - +0.022
     - 0
     - 0, no antenna violation
     - n/a
     - 6,245
     - Ninth back-end pass
   * - v1
     - 2ef5dd0, ``make signoff`` steps on fe8907c from base's databases up to placement, 8 threads
     - every stage (ECO's rerouted design dropped), full ``signoff run``, own checks
     - -1.767 (sign-off, chain-head scan inputs; tdo -0.126; registers +0.253)
     - -0.124 (flow extraction)
     - +0.043 (fast +0.036; scan removal -0.299 fast)
     - 0
     - every rule passes; LVS passes
     - 895,241
     - 6,208
     - Ninth back-end pass
   * - e2
     - 2ef5dd0, flow of e07ea70 from the clock tree on, v1's databases before it, 8 threads
     - route with its ECO edits, finishing; full ``signoff run`` (no ``--record``), own checks
     - -0.126 (sign-off, tdo only; registers +0.310)
     - -0.124 (flow extraction)
     - +0.044 (scan, fast; func +0.060)
     - 0
     - every rule passes; LVS passes
     - 825,069
     - 1,849
     - Tenth back-end pass
   * - r1
     - 2ef5dd0, ``make signoff`` from a clean checkout of d25c1c1 (release 1.0), 8 threads
     - every stage, full ``signoff run`` with ``--record``, ``--release`` run, own checks
     - -0.126 (sign-off, tdo only; registers +0.310)
     - -0.124 (flow extraction)
     - +0.044 (scan, fast; func +0.060)
     - 0
     - every rule passes; LVS passes
     - 825,069
     - 1,849
     - Release 1.0
   * - p1
     - 2ef5dd0, flow of d25c1c1 with gates at the side roots, from the clock tree on e2's databases, 6 threads
     - clock tree to finishing; ``signoff run --only`` timing, layout and power checks; power ratios
     - -0.126 (sign-off, tdo only; registers +0.124)
     - -0.124 (flow extraction)
     - +0.016 (scan, fast)
     - 0
     - not run; routing and antenna pass
     - 820,559
     - not counted
     - Eleventh back-end pass
   * - p2
     - as p1, with the widened long-net rule, from the route stage, 6 threads
     - route and finishing
     - -0.124 (flow extraction, tdo)
     - -0.124 (flow extraction)
     - +0.039 (flow extraction, slow)
     - 0
     - not run
     - 820,595
     - not counted
     - Eleventh back-end pass
   * - t-b
     - 2ef5dd0, tree without dummy loads, every clock buffer sized by load to buf_4 and buf_8 (old scan order), 4 threads
     - spreading to the hold stages
     - -0.158 (estimate, after the hold stages)
     - n/a
     - +0.050 (estimate)
     - n/a
     - not run
     - 718,058 (hold stages)
     - 1,485
     - Twelfth back-end pass
   * - t-f
     - 2ef5dd0, buf_8 tree, buf_16 over 100 fF, scan chains reordered by clock leaf, leaf lifts against the latest register, 4 threads
     - spreading to the hold stages; power ratios on the estimated netlist
     - -0.169 (estimate, after the hold stages)
     - n/a
     - +0.051 (estimate)
     - n/a
     - not run
     - 730,278 (hold stages)
     - 756
     - Twelfth back-end pass
   * - t-h
     - as t-f, ungated clock buffers under 30 fF at buf_4 (commit e7520e6), 4 threads
     - spreading to the hold stages; power ratios on the estimated netlist
     - -0.158 (estimate, after the hold stages)
     - n/a
     - +0.051 (estimate)
     - n/a
     - not run
     - 730,713 (hold stages)
     - 837
     - Twelfth back-end pass
   * - c1
     - 2ef5dd0, ``make signoff`` from a clean clone of e7520e6, 8 threads
     - stopped in the route stage (GRT-0183 in the incremental global route)
     - -1.150 (global route, before repair)
     - n/a
     - -0.150 (global route, before repair)
     - 0
     - not run
     - n/a
     - n/a
     - Twelfth back-end pass
   * - c2
     - 2ef5dd0, ``make finish`` in c1's clone at 1515a44 (stages to the hold stages are c1's), 8 threads
     - route and finishing; hold cells, area by class, power ratios and clock report on its databases
     - -0.568 (flow extraction; eg_clk_div to clk_core)
     - -4.853 (flow extraction)
     - +0.042 (flow extraction, slow)
     - 0
     - not run; 0 router and 0 antenna violations
     - 775,781
     - 912
     - Twelfth back-end pass
   * - t-i
     - as c2, with the clock buffers sized on fresh wire estimates each pass, and once also with the divider's leaf left unlifted, 8 threads
     - spreading to the clock tree stage
     - -0.205 (tree stage, before hold repair)
     - -0.207
     - n/a
     - n/a
     - not run
     - 721,046 (tree stage)
     - n/a
     - Twelfth back-end pass
   * - sb
     - 2ef5dd0, flow of 89707d9's tree stage (divider apart, no fine pass) with the scan reorder's arrival window and rise limit widened from 0.05 to 0.15 ns, 4 threads
     - clock tree and hold stages
     - -0.194 (tree stage, before hold repair)
     - n/a
     - +0.050 (scan hold stage)
     - n/a
     - not run
     - 729,264 (after the hold stages)
     - 794
     - Release 1.1
   * - sc
     - as sb, with the leaf-lift window narrowed from 0.8 to 0.65 ns, 4 threads
     - clock tree and hold stages
     - -0.168 (tree stage, before hold repair)
     - n/a
     - +0.050 (scan hold stage)
     - n/a
     - not run
     - 731,122 (after the hold stages)
     - 729
     - Release 1.1
   * - sd
     - flow of 89707d9's tree stage (divider apart, fine pass), 4 threads
     - clock tree and hold stages
     - -0.168 (tree stage, before hold repair)
     - n/a
     - +0.050 (scan hold stage)
     - n/a
     - not run
     - 719,847 (tree stage)
     - 775
     - Release 1.1
   * - rb-1
     - a session on the hold stages' database of 89707d9's divider change (8 threads), outside the flow
     - placement's repair buffers removed and repaired again on placement parasitics
     - -0.158 (placement parasitics, after setup repair)
     - n/a
     - -0.251 (placement parasitics)
     - n/a
     - not run
     - 766,974 (against 729,837 before)
     - n/a
     - Release 1.1
   * - rc2
     - 2ef5dd0, ``make signoff`` from a clean clone of 89707d9, 8 threads
     - stopped in the route stage's first electrical repair at global route: GRT-0183 on net30259
     - -0.651 (global route, before repair)
     - n/a
     - -0.373 (global route, before repair)
     - 0
     - not run
     - 732,537 (after the hold stages)
     - 775
     - Release 1.1
   * - gr
     - rc2's hold stages' database, route stage of 6c8d656 (electrical repairs without the incremental router), 8 threads
     - stopped in the first fresh global route after the electrical repair: GRT-0183 on the same net
     - -0.651 (global route, before repair)
     - n/a
     - -0.373
     - 0
     - not run
     - n/a
     - n/a
     - Release 1.1
   * - rc4
     - 2ef5dd0, ``make signoff`` from a clean clone of 3545403 (pockets blocked), 8 threads; stopped by hand in finishing
     - every stage to the route stage; clock report, hold cells and area report on its routed database
     - -0.630 (flow extraction; three repair buffers made delay cells)
     - -3.622 (flow extraction)
     - +0.046 (flow extraction, slow)
     - 0
     - not run; 0 router and 0 antenna violations
     - 777,739
     - 746
     - Thirteenth back-end pass
   * - rc5
     - 2ef5dd0, ``make signoff`` from a clean clone of 9c19a54, 8 threads
     - every stage to the GDS, full ``signoff run`` with ``--record`` (in its clone), own checks; clock report, hold cells and area report
     - -0.640 (sign-off, registers, 265 endpoints; flow extraction -0.246)
     - -56.28 (sign-off)
     - +0.054 (sign-off)
     - 0
     - every rule passes; LVS passes
     - 776,543
     - 744
     - Thirteenth back-end pass
   * - ecos
     - a session on rc5's routed database, outside the flow
     - setup by sizing up alone on the extraction
     - -0.090 (tdo; registers +0.31)
     - -0.090
     - +0.047
     - n/a
     - not run
     - n/a
     - n/a
     - Thirteenth back-end pass
   * - eco
     - rc5's hold stages, route stage with the ECO round's setup sizing, 8 threads
     - route stage
     - -0.090 (flow extraction, tdo; registers +0.135)
     - n/a
     - +0.043 (flow extraction)
     - 0
     - not run; 0 router and 0 antenna violations
     - n/a
     - n/a
     - Thirteenth back-end pass
   * - dv
     - rc5's scan-inserted database, tree stage of 4d28ca1 (divider within 1.1 ns, twins with their lift's delay cells), 8 threads
     - clock tree and hold stages
     - -0.168 (tree stage, before hold repair)
     - n/a
     - +0.052 (scan hold stage)
     - n/a
     - not run
     - n/a
     - 675
     - Thirteenth back-end pass
   * - fp
     - floorplan of the keep-out margin on rc5's netlist, 4 threads
     - floorplan to placement, floorplan check
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - 0
     - Thirteenth back-end pass
   * - dw
     - dv's hold stages, route and finishing of 4d28ca1 (rc5's floorplan), 8 threads
     - route, finishing; ``signoff run --only slack,clocks,electrical``, clock report and hold cells on its final database
     - -0.094 (sign-off, tdo only; registers +0.092)
     - -0.094 (sign-off, func: tdo)
     - +0.015 (sign-off, scan, slow)
     - 0
     - not run; 0 router and 0 antenna violations
     - 777,278
     - 779
     - Thirteenth back-end pass
   * - t1
     - 93a6caa (grant, commit and INGRESS_RESET mends), flow of 59700ed, 8 threads
     - every stage to global route with its repairs; stopped by hand in detailed routing once rc6 started
     - -0.165 (global route after repair, tdo; registers met)
     - -0.2
     - +0.012 (global route)
     - 0
     - not run
     - n/a
     - 720 (hold stages)
     - Fourteenth back-end pass
   * - rc6
     - e2b702d (all four datapath mends), ``make signoff`` from a clean clone, 8 threads
     - floorplan to the route stage; stopped by hand: the derived die, 2250 x 3150 um, was over the die area limit
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - n/a
     - Fourteenth back-end pass
   * - rc7
     - 1a27636 (all four datapath mends, outline frozen), ``make signoff`` from a clean clone, 8 threads
     - every stage to the GDS, full ``signoff run`` with ``--record``; own checks on its build beside it
     - +0.015 (sign-off, registers; tdo -0.094 under its pending row)
     - -0.094 (sign-off, func: tdo)
     - -1.012 (sign-off, scan, slow, scan_en to ingress SCE pins); +0.043 (func, fast)
     - 0
     - every rule passes; LVS passes
     - 782,416
     - 942
     - Fourteenth back-end pass
   * - rc8
     - 40b49c5 (rc7's RTL, route ECO round with scan_en's hold and far clock sinks), ``make signoff`` from a clean clone, 8 threads
     - every stage to the GDS, full ``signoff run`` with ``--record``, own checks
     - +0.016 (sign-off, registers; tdo -0.094 under its pending row)
     - -0.094 (sign-off, func: tdo)
     - +0.043 (sign-off, func and bist, fast); scan +0.060 (fast)
     - 0
     - every rule passes; LVS passes
     - 782,527
     - 942
     - Fifteenth back-end pass
   * - rc9
     - e36afc0 (rc8's RTL and flow, core ring wires 6 um apart), ``make finish`` from a clean clone, then ``make signoff`` of a234276 in the same build, 8 threads
     - every stage to the GDS, full ``signoff run`` with ``--record``, own checks
     - +0.008 (sign-off, registers; tdo -0.094 under its pending row)
     - -0.094 (sign-off, func: tdo)
     - +0.043 (sign-off, func and bist, fast); scan +0.060 (fast)
     - 0
     - every rule passes; LVS passes; TM2.bR: no marker (make check-tm2)
     - 782,511
     - 941
     - Sixteenth back-end pass
