Sixteenth back-end pass
=======================

The kit's layout rules (TopMetal2, rule TM2.bR) ask 5.0 um of space beside a
TopMetal2 line wider than 5.0 um where the two run side by side for more
than 50 um. The core ring broke it in two places: its VDD and VSS wires are
10 um wide on TopMetal1 (the west and east sides) and TopMetal2 (the south
and north sides), and ``flow/pdn.tcl`` set them 4 um apart in every flow up
to rc8's, release 1.0's (d25c1c1) among them. Sign-off's DRC check passed
those layouts. This pass sets the ring's wires 6 um apart, adds an
own check of the rule, and lays the chip out again from a clean checkout
(run rc9).

The rule and sign-off's deck
----------------------------

Sign-off's DRC runs the kit's KLayout deck, which states TM2.bR as a
separation between TopMetal2 and the part of it wider than 5 um. That part
lies inside TopMetal2 itself, and the separation finds nothing between two
layers that overlap. Run as the kit's ``run_drc.py --table=topmetal2`` (its
recommended rules on, the log reading "RECOMMENDED enabled: true" and
"Executing rule TM2.bR") on the small layout of
``tests/cases/tm2_space_bad.py``, the deck gave no marker on the pair of
10 um lines 4 um apart over 200 um.

``make check-tm2`` (``scripts/tm2/check_tm2.py``) takes every TopMetal2
space under 5.0 um with more than 50 um of facing run, and reports those
where one side lies, over more than 50 um, on the edge of a part of
TopMetal2 wider than 5.0 um. It reads the drawing layer (134/0) of the top
cell and all below it, and fails when the GDS, the top cell or the layer is
missing. Figures:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - layout
     - check_tm2
   * - the small bad layout (``make check-tm2-bad``)
     - 1 marker, 4.000 um over 200.00 um at (100.00, 12.00); the three pairs
       that meet the rule (6 um apart, a 40 um run, two 4 um lines) give none
   * - placed database of 7197d9c (rc8's flow), streamed to GDS
     - 2 markers, 4.000 um over 1,560.80 um at (1,124.40, 344.88) and
       (1,124.40, 2,803.86)
   * - placed database of e36afc0 (``make check-tm2-placed``, also in CI)
     - no marker (305 TopMetal2 polygons)
   * - rc9's final GDS, sealed and filled (``make check-tm2`` in ``make signoff``)
     - no marker (306 TopMetal2 polygons)

The two markers on the old floorplan are where the south and north sides of
the ring run side by side across the core. The check reads the drawing
layer alone, as the rule does. It was not run on release 1.0's GDS, whose
outline and ring settings are the same as 7197d9c's.

Change
------

``flow/pdn.tcl``: ``add_pdn_ring ... -widths 10.0 -spacings 6.0`` (was
4.0). The ring keeps its 6 um offset from the core, and its outer wire
moves out by 2 um, into the 360 um between the core and the pad row. The
VDD ring's south side now spans y 330.88 to 340.88 um and VSS's 346.88 to
356.88 um. Nothing else in the flow changed.

Run rc9
-------

``make finish`` on 8 threads from a clean clone of e36afc0 into an empty
build folder (1 h 55 min), then, in the same clone pulled to a234276 (whose
design and flow files are e36afc0's, so no stage ran again), ``make
signoff`` on 8 threads: the sign-off run with ``--record`` (76 min, DRC
4,591 s) and every own check with its bad input (26 min), ending "make
signoff: every step passed".

Sign-off verdict SIGNOFF OPEN: 27 checks pass (DRC 3 of 3 items, LVS 27 of
27, gatesim 24 of 24, clocks 30 of 30, electrical 28 of 28, routing,
antenna, IR, crossings, mutants, coverage and the rest); slack is open on
the tdo row alone (``output_setup/*/slow_1p08V_125C``, tdo -0.094 ns, 1 of
22 endpoints, in func, scan and bist). Lock reads N/A inside the clone,
which has no lock folder beside it.

Every stage up to global routing repeats rc8: the route stage's global
route read -0.275 ns setup and -0.155 ns hold, as on rc8. The detailed
routing and the ECO round then differ a little:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - rc8
     - rc9
   * - route ECO: scan_en delay cells, hold from scan_en in the flow
     - 4, -1.452 to +0.271 ns
     - 4, -1.452 to +0.271 ns
   * - route ECO: hold cells added, far-sink twins
     - 42, 1
     - 41, 1
   * - register setup, sign-off, slow
     - +0.016 ns
     - +0.008 ns (u_mbist_g0.bist_men to clock_gate_twin_27)
   * - next register path
     - +0.024 ns
     - +0.024 ns (u_frag.segment_read_flow[0] to u_frag.backlog[159])
   * - hold, func and bist, fast; scan, fast
     - +0.043, +0.060 ns
     - +0.043, +0.060 ns
   * - worst register clock pin slew, typical
     - 120.8 ps
     - 120.8 ps (u_frag.backlog[951])
   * - IR drop, VDD and VSS
     - 0.10%, 0.08%
     - 0.0985%, 0.0843%
   * - cell area after routing (make area-report)
     - 782,527 um2, 42,538 cells
     - 782,511 um2, 42,537 cells
   * - hold cells (make hold-cells), on scan shift paths
     - 942, 103 chains
     - 941, 103 chains
   * - clk_core skew at the registers, func, slow (make clock-report)
     - 1.310 ns
     - 1.310 ns
   * - power, full load; idle; quarter load (make power-ratio, estimates)
     - 12.387 mW; 12.2%; 38.1%
     - 12.387 mW; 12.2%; 38.1%
   * - gate coverage; scan chains; keep-out shapes
     - 97.50%; 1511/1510/1510/1510; 1,208
     - 97.50%; 1511/1510/1510/1510; 1,208
   * - TM2.bR (check_tm2 on the final GDS)
     - 2 markers (on the placed database of the same flow)
     - none

``make bist-log`` read PASS for all nine memories, and FAIL for bank 2 alone
with its stuck bit. The bench, gatesim, coverage and mutants checks ran this
commit's bench (the same as rc8-tb's): bench 17 of 17, branches 98.96%,
mutants 90% with the five known survivors.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of e900a27 in
11 min 31 s, with rc9's route stage running beside it; ci-flow now streams
the placed database and runs check_tm2 on it, and check_tm2's bad input.

Still open
----------

The tdo row (-0.094 ns, three attempts made) and the aims set for the next
release (clk_core skew 1.310 ns against 1.0 ns, area 782,511 um2 against
770,000 um2, hold cells 941 against 900, register setup +0.008 ns against
+0.15 ns) stand as on rc8. Release 1.0's ring has its wires 4 um apart, so
its GDS breaks TM2.bR; it is listed among the README's known issues.
