Eleventh back-end pass: clock gates at the side roots
=====================================================

Release 1.0 meets both power-ratio limits but not their aims: idle 14.6%
and quarter load 39.2% of full load, against aims of 14% and 38%
(``make power-ratio`` on run r1, estimates at the typical corner). This
pass moves the core clock's gating towards the root and measures it on
runs p1 and p2. Neither is a clean build, so neither changes the release's
figures.

Cause
-----

``make power-report`` on r1 splits idle power by group: the ungated clock
trunk, 140 tree cells with no clock gate above them, takes 1.800 of the
2.105 mW of standard-cell power at idle (typical corner); the 597 clock
gates take 0.092 mW, the 156 ungated registers 0.195 mW and leakage
0.017 mW. The trunk is long because the core clock's top-level gates (the
coarse gates of the RTL, the gate twins across the macro column and the
inferred gates with no gate above) stand among their registers all over
the core, and the trunk has to reach each of them. An OpenROAD query of
e2's final database (the same as r1's; the query is not part of the
repository) found the core clock's ungated tree reaching 58 gates and 44
registers, over x = 369 to 1817 um and y = 408 to 2461 um of the core,
with 5.5 pF of wire in its extraction.

Change
------

The clock tree stage now places the core clock's top-level gates, the
ingress port gates aside (they get their own structure at the west edge),
at the middle of their side's clock sinks, where the side's root buffer
goes, before the tree is built (``flow/cts.tcl``, "Gates at the side
roots"). The tree below each gate then carries the long wires, and they
stop with the gate. On p1 the stage put 28 gates at (678, 1421 um) west
of the macro column and 22 at (1638, 1452 um) east of it.

Run p1
------

Run p1 is the flow with that change, on 6 threads from the clock tree
stage on, on run e2's databases up to scan insertion (whose stage inputs
are release 1.0's), then route and finishing; then ``signoff run --only
slack,clocks,electrical,power,ir,parasitics,corners,routing,antenna,placement``
(4 jobs) and ``make power-ratio gate-coverage`` on its final netlist and
SPEF. DRC, LVS and the function checks were not run on p1.

At the clock tree stage, with the global route's estimated parasitics
(``estimate_parasitics -global_routing``, typical corner) for both the
e2 database and p1's, ``scripts/power/power_ratio.sh`` on the stage's
netlist:

=====================================  ==========  ==========
figure, clock tree stage (estimates)   e2          p1
=====================================  ==========  ==========
full load                              14.090 mW   13.797 mW
quarter load                           38.1%       36.0%
idle                                   14.7%       11.8%
idle, ungated trunk                    1.751 mW    1.312 mW
setup, slow, before hold repair        -0.205 ns   -0.239 ns
gate outputs given a root buffer       11          31
=====================================  ==========  ==========

The setup at the tree stage moved to the gating checks of the moved gates:
their clock now arrives at about 2.0 ns at the slow corner, some 2 ns ahead
of the registers at the leaves that launch their enables (worst: clock_gate_twin_33, whose enable comes
from u_frag logic through five repeaters, -0.24 ns before repair).

After routing and sign-off's own extraction:

=====================================  ======================  ======================
figure                                 r1 (release 1.0)        p1
=====================================  ======================  ======================
idle, share of full load (estimate)    14.6% (2.124 mW)        11.3% (1.598 mW)
quarter load, share (estimate)         39.2% (5.698 mW)        36.7% (5.190 mW)
full load, standard cells (estimate)   14.532 mW               14.140 mW
sign-off power, full load              35.38 mW                34.98 mW
clock-gate coverage                    97.46%                  97.46%
hold cells, hold stage                 1,261                   1,217
cell area after routing                825,069 um2             820,559 um2
register setup, slow                   +0.310 ns               +0.124 ns
hold, fast (worst mode)                +0.044 ns (scan)        +0.016 ns (scan)
tdo output setup, slow                 -0.126 ns               -0.126 ns
clock latency (sign-off's figure)      4.91 ns                 4.40 ns
clock skew (sign-off's figure)         1.90 ns                 1.51 ns
clock pin slew, worst, typical         95 ps                   124 ps
clocks check                           30 of 30                30 of 30
electrical check                       28 of 28                16 of 28
=====================================  ======================  ======================

p1's worst register setup is the gating check of clock_gate_twin_33 (from
u_frag.link_arrival, +0.124 ns); its worst hold is a scan shift path
between two stages of an ingress synchroniser at the fast corner
(+0.016 ns). Slack is OPEN on the tdo row alone, as in r1.

The electrical check failed on one net and its load: _42614_
(sg13g2_inv_1, at x = 578 um) drives u_enqueue.u_ctx_tail's macro enable
logic at x = 1111 um across the macro column, 401 fF at the slow corner
against 300 fF, and the far gate's input slews 2.57 ns against 2.51 ns.
The route stage's long-net rule had found the net (361 fF in its own
extraction) and four more over 85% of their limit, but split none: it
looks for a free point between 0.3 and 0.7 of the way to the far load,
and on these nets all such points lay in the macro column or its halo.
The rule now also tries points from 0.25 down to 0.1 of the way from
either end (``flow/eco_edits.tcl``).

Run p2
------

Run p2 is p1 again from the route stage, with the widened long-net rule,
on the same thread count, so that everything before the route stage's ECO
edits is p1's.

The route stage's ECO edits on p2 split two of the five long nets,
_17966_ (the net that failed on p1: 361 fF in the stage's extraction, its
far load now behind eco_long_0) and net22972 (260 fF); the other three
(255 to 263 fF in the stage's extraction) still found no free point, and
on p1 sign-off read all three under 300 fF. The route stage ended with 0
router and 0 antenna violations, setup -0.124 ns (tdo) and hold +0.039 ns
at the slow corner in its own extraction, and 820,595 um2 of cells; the
finishing stage wrote the sealed and filled GDS. Sign-off and the power
ratios were started on p2's final database but stopped unfinished at this
landing, so p2 has no sign-off figure.

What is left
------------

* A ``make signoff`` from a clean checkout with this flow, with DRC, LVS
  and the function checks, before it can replace release 1.0's figures.
* The gating checks of the moved inferred gates take setup margin
  (+0.124 ns at worst on p1, against +0.310 ns on r1).
