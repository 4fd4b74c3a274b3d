Fifteenth back-end pass
=======================

Run rc7 (fourteenth pass) failed sign-off on two items: hold in scan mode
from scan_en to SCE pins (-1.012 ns at the slow corner, -0.503 ns at the
fast one) and one clock pin's slew at the typical corner (165 ps against
150 ps). This pass mends both in the route stage's ECO round, on the
extracted wires, and lays the chip out again from a clean checkout (run rc8,
``make signoff`` from a clean clone of commit 40b49c5 on 8 threads). RTL,
outline, constraints and every stage before routing are rc7's, so rc8 is
identical to rc7 up to the route stage's ECO round (the global route after
repair read the same -0.275 ns setup and -0.155 ns hold).

Scan enable's hold
------------------

In scan mode clk_core reaches every scanned register, the ingress and
egress registers through the test-mode muxes, 4.7 to 5.9 ns after its pin
at the slow corner, while the tester drives scan_en 0 ns after the clock.
The scan hold stage puts delay cells at the root of scan_en's tree for
that, and met the path there with 1.28 ns to spare. The route stage's
electrical repairs then made the last of those delay cells a sg13g2_buf_4,
added two sg13g2_buf_8 wire buffers and sized the fanout buffers up. The
route stage times only the functional mode, in which scan_en has no delay
and so no hold check, and nothing put the delay back.

The ECO round (``flow/eco_edits.tcl``) now gives scan_en a 0 ns minimum
input delay against clk_core and against ing_clk. Against clk_core this
times the core registers' SCE pins through the same tree and clock gates as
in scan mode. Against ing_clk it times the ingress registers, which take
ing_clk through the same mux and tree in the functional mode. That clock
came 0.46 ns later at the slow corner and 0.08 ns later at the fast one than
clk_core through the mux's test input on rc7's routed database, so the
check is stricter than scan mode's there. No maximum delay is set, so no
setup path starts at scan_en in the flow. Delay cells then go at the root of
scan_en's tree, between its pad and the first cell behind it, until the
worst hold from scan_en reaches 0.15 ns. A cell at the root delays every SCE
pin alike, where hold repair at the pins would need cells on some 300 leaf
nets. The figures of the round (``build/flow/route_eco.rpt``):

.. code-block:: text

   routed_scan_enable_hold_ns -1.452
   scan_enable_delay_cells 4
   hold_cells_added 42
   clock_far_sink_twins 1
   scan_enable_hold_ns 0.271

Clock pin slew
--------------

u_frag.backlog[967]/CLK hangs on the leaf buffer (sg13g2_buf_16) of a
clock gate in u_frag whose four registers are spread over 600 um of one
column. It read 185 ps at the slow corner on the route stage's extraction
and 165 ps at sign-off's typical corner. The clock tree stage's far-sink
twins had not taken it, since its slew on the placement's estimate was
under their 0.13 ns. The ECO round now twins the leaf buffer of any
register clock pin over 0.15 ns at the slow corner on the extraction, among
the far sinks, as the clock tree stage does. On rc8 it made one twin, and
the worst register clock pin read 142 ps at the slow corner in the flow's
extraction (u_frag.backlog[951]).

Runs
----

All on this machine: rc8 on 8 threads, eco-t and rc8-tb on 4.

* eco-t: the ECO round alone on rc7's detailed-routed database (before its
  antenna rounds), in a scratch session with the global router stubbed
  out. 4 delay cells took scan_en's hold in that session from -1.456 to
  +0.269 ns, and 2 far-sink twins went in.
* rc8: ``make signoff`` from a clean clone of 40b49c5. Every stage to the
  sealed, filled GDS, the sign-off run with ``--record``, then the own
  checks.
* rc8-tb: ``signoff run --only bench,gatesim,coverage,mutants`` from a clone
  of beea698 on rc8's flow results. The bench of that commit carries short
  forms of grant_turn, short_frames and ingress_reset_clear in sign-off's
  runs; RTL and flow are 40b49c5's.

Results of rc8
--------------

.. list-table:: rc8 against rc7
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - rc7
     - rc8
   * - scan_en's hold, scan, slow and fast (sign-off)
     - -1.012 and -0.503 ns
     - +1.140 and +0.427 ns
   * - hold, scan, worst, slow and fast (sign-off)
     - -1.012 and -0.503 ns
     - +0.222 and +0.060 ns
   * - hold, func and bist, fast (sign-off)
     - +0.043 ns
     - +0.043 ns
   * - register setup, slow (sign-off)
     - +0.015 ns
     - +0.016 ns
   * - tdo output setup, slow (sign-off)
     - -0.094 ns
     - -0.094 ns
   * - worst register clock pin slew, typical (sign-off)
     - 165.0 ps (u_frag.backlog[967])
     - 120.8 ps (u_frag.backlog[951])
   * - route stage end, setup and hold (flow extraction)
     - -0.090 and +0.051 ns
     - -0.090 and +0.051 ns
   * - overflow, router and antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - clk_core skew at the registers, func, slow (``make clock-report``)
     - 1.311 ns
     - 1.310 ns
   * - standard-cell area after routing (``make area-report``)
     - 782,416 um2, 42,533 cells
     - 782,527 um2, 42,538 cells
   * - hold cells (``make hold-cells``), of them chains on scan shift paths
     - 942, 103
     - 942, 103
   * - full-load power, idle, quarter load (``make power-ratio``, estimates)
     - 12.386 mW, 12.2%, 38.1%
     - 12.387 mW, 12.2%, 38.1%
   * - static IR drop (sign-off)
     - 0.10% VDD, 0.08% VSS
     - 0.10% VDD, 0.08% VSS

Every own check of ``make signoff`` passed on rc8's build, inside ``make
signoff`` after the sign-off run ("make signoff: every step passed"): scan
shift on the four chains (1511, 1510, 1510 and 1510 flops) and its cut
chain, the chain, reorder and scan-enable checks' bad inputs, the final and
floorplan checks, the four-state checks on the RTL and the final netlist,
the power ratios, clock-gate coverage (97.50% of 6,153 flops), the keep-out
(1,208 top-metal shapes), the BIST log (all nine memories PASS, bank 2
alone FAIL with its stuck bit), ``make bench`` (16 runs) and its monitors'
bad input, the fragmenter's unit bench, the hold-cell and area reports,
each with its bad input. ``make clock-report`` was run on rc8's build
afterwards.

Run rc8-tb read PASS for bench (17 of 17 items), coverage (3 of 3; lines
99.18%, branches 98.96%), gatesim (24 of 24) and mutants (27 of 30 and 18
of 20 caught, the five survivors listed in the testbench's notes), and
SIGNOFF PARTIAL for the checks it left out.

Sign-off verdict of rc8
-----------------------

``signoff run --record`` on rc8's build gave **SIGNOFF OPEN**: 27 checks
pass, among them DRC (3 of 3 items, 69 min), LVS (27 of 27), gatesim
(24 of 24), clocks (30 of 30), electrical (28 of 28), routing, antenna, IR,
crossings, mutants and coverage, and slack is open on the pending row for
tdo alone. The record figures of ``runs/signoff.csv`` are rc8's.

.. code-block:: text

   OPEN  slack        60 of 63 items passed
     fail output_setup/func/slow_1p08V_125C: -0.094239 ns (at least 0),
       core_tdo$_DFF_NN0_/Q to tdo; 1 of 22 endpoints miss [open: the pending row]
     (the same for output_setup/scan and output_setup/bist at the slow corner)
   PASS  clocks       30 of 30 items passed
   SIGNOFF OPEN skagit_chip (not signed off): 27 passed; open: slack

The failing endpoints of the output setup items at the slow corner, which
the pending row covers: tdo alone, -0.094 ns, in func, scan and bist (1 of
22 output endpoints each). The rows for scan-mode hold and for clock slew
at the typical corner were dropped from ``signoff/pending`` before the run,
and both checks pass without them. The lock check reads N/A in this run,
since no locked copy was found beside the clone; ``signoff lock`` in the
project's own checkout reads LOCK PASS.

Not run
-------

No release run, ``make handoff`` or ``make power-report`` was made on rc8,
so the hand-off views and power tables of the README stay release 1.0's.
