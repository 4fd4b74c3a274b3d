Twelfth back-end pass: clock tree sized to its load, scan chains by clock leaf
=============================================================================

Release 1.0 carries a clock tree built almost entirely of sg13g2_buf_16,
1,849 hold cells and 825,069 um2 of cells after routing. This pass works on
the clock tree and the scan chains of the frozen RTL (2ef5dd0) to bring
area, power, skew and hold cells down, and measures each step on trial runs
that stop after the hold stages, then on run c2, which routes and finishes
the result from a clean checkout.

Where the area goes
-------------------

``make area-report`` (new, ``scripts/area``) puts every standard cell of a
database into a class and fails unless the classes add up to the flow's own
area figure. On r1's final database:

==============================================  ======  ============  ======
class                                           cells   area (um2)    share
==============================================  ======  ============  ======
scan flops                                      6,025   383,159.5     46.4%
synthesized logic                               18,967  170,087.3     20.6%
clock tree: builder's clkbuf*                   2,079   93,381.7      11.3%
repair: timing-driven placement (place*)        4,791   42,985.0      5.2%
hold cells (hold*)                              1,849   30,148.1      3.7%
repair: wire*                                   1,334   25,662.9      3.1%
clock gates and twins                           597     18,414.3      2.2%
antenna diodes at the SRAM pins                 2,644   14,391.8      1.7%
clock tree: clock_root_*                        304     13,767.7      1.7%
everything else                                 3,309   33,071.1      4.0%
total (the flow's figure)                       41,899  825,069.4
==============================================  ======  ============  ======

Of the clock tree, 2,343 sg13g2_buf_16 (106,279 um2) stand below a clock
gate and 39 above, against 63 buf_4 and 36 buf_8. The tree builder, given
buf_4, buf_8 and buf_16, used buf_16 for every level, and 342 dummy loads
sat on the tree.

Changes
-------

All in the clock tree stage (``flow/cts.tcl``) unless named otherwise.

* The tree is built of sg13g2_buf_8 (root sg13g2_buf_16), without dummy
  loads, and a sink cluster may span 200 um. After the tree, every clock
  buffer whose load on the global route's wires exceeds 100 fF becomes a
  buf_16, and every ungated one under 30 fF a buf_4
  (``flow_size_clock_buffers`` in ``flow/clock_fix.tcl``); the ingress
  port structure and the TDO branch keep their cells.
* A top-level gate moves to its side root only if its enable has setup
  slack to spare where it stands: its slack on ideal clocks, less 2 ns for
  the earlier clock and 0.6 ns per millimetre of the move, must leave
  0.3 ns. Fourteen of 50 gates stay among their enable logic, among them
  clock_gate_twin_33, whose gating check held run p1's register setup
  to +0.124 ns.
* Early leaves are lifted against the clock's latest register, not its
  mean: each leaf whose earliest register is more than 0.8 ns ahead of the
  latest gets delay cells, as many as keep its own latest register inside.
* The scan chains are reordered by clock leaf (``flow/scan_reorder.tcl``,
  sourced before the tree stage's setup repair). From each chain's head,
  each step takes the nearest flop (or synchroniser pair) among those whose
  clock arrives within 0.05 ns of the latest still waiting, on the same leaf
  first, so that the later-clocked flop launches into the earlier one. The
  heads, ends, members and lengths of the chains stay as scan insertion
  made them, and every synchroniser first stage is still followed by its
  second. The reorder checks the list against the database before and
  after, and ``make check-scan-reorder-bad`` shows it refusing a list with
  two flops swapped.
* The route stage recovers power once its hold cells are in
  (``repair_timing -recover_power 100`` with its 0.5 ns setup margin,
  ``flow/route.tcl``), and its first electrical repair now runs on
  placement parasitics ahead of the global route (see run c1 below).

Trials
------

Runs t-b, t-f and t-h are the flow from spreading to the scan hold stage on
4 threads, on the placement of release 1.0's flow; run sz-1 sizes run p1's
finished tree in one session. Power figures are estimates:
``scripts/power/power_ratio.sh`` on the scan hold stage's netlist with the
global route's parasitics, at the typical corner. On p1 this estimate read
14.069 mW, 36.9% and 11.6%, against 14.140 mW, 36.7% and 11.3% on p1's
final netlist and SPEF.

Run sz-1 resized the buffers of p1's tree and timed clk_core's registers
on the global route's wires (slow corner):

===============================  ==============  ============  ===============
sizes (buf_4 below, buf_8 below)  mean arrival    spread        clock buffers
===============================  ==============  ============  ===============
as built (buf_16)                3.657 ns        1.200 ns      110,319 um2
50 fF, 100 fF                    4.640 ns        1.881 ns      43,905 um2
20 fF, 60 fF                     4.135 ns        1.559 ns      67,224 um2
none, 100 fF                     3.716 ns        1.273 ns      61,535 um2
===============================  ==============  ============  ===============

Sizing by load down to buf_4 unbalances the tree the builder balanced, so
the builder is given buf_8 and the sizing only reaches buf_16 and, above
the gates, buf_4.

==========================================  ==========  ==========  ==========  ==========
figure                                      p1          t-b         t-f         t-h
==========================================  ==========  ==========  ==========  ==========
tree buffers given to the builder           4 to 16     4 to 16     8           8
sized after the tree                        ungated     50/100 fF   100 fF      100 fF,
                                                                                ungated 30 fF
scan chains reordered                       no          no          yes         yes
clk_core register spread, tree stage        n/a         1.437 ns    0.804 ns    0.841 ns
leaves lifted (delay cells)                 36          90 (104)    233 (250)   221 (238)
cell area, tree stage                       760,214     693,808     717,889     717,011
hold cells after the hold stages            1,379       1,485       756         837
cell area after the hold stages             782,779     718,058     730,278     730,713
full load (estimate)                        14.069 mW   not run     12.174 mW   12.124 mW
quarter load, share                         36.9%       not run     38.8%       38.4%
idle, share                                 11.6%       not run     13.4%       12.6%
idle                                        1.629 mW    not run     1.631 mW    1.533 mW
==========================================  ==========  ==========  ==========  ==========

On t-f the reorder cut the shift steps whose capturing clock is more than
0.05 ns later than the launching one from 1,042 to 8 and took the Q-to-SCD
wire from 175 to 376 mm; the tree stage's setup repair buffers the long
hops. t-f left idle at 13.4% with the ungated buffers at buf_8; t-h puts
those under 30 fF back to buf_4, as release 1.0 had them, which added
0.7 ns of latency and 0.04 ns of spread and took idle to 12.6%.

Run rp-1 tried the power recovery on p2's global-route database: 1,865
cells resized, 8,030 um2 less, setup and hold unchanged.

Run c1
------

Run c1 is ``make signoff THREADS=8`` from a clean clone of commit e7520e6
(the flow of t-h). Every stage up to the scan hold stage equals t-h's,
although t-h ran on 4 threads. The route stage stopped in its first
electrical repair: ``[ERROR GRT-0183] Net net29677: heap underflow during
3D maze routing``. The net is one that the repair had just made: a
sg13g2_buf_8 (wire29678) placed, not yet legalized, 5 um west of u_link's
SRAM, driving four gates in the 60 um channel between u_link and u_free.
Catching the error and repairing again gave GRT-0172 in the router, so that
is no way round. The route stage now runs that first electrical repair on
placement parasitics before the global route, so that its buffers are
legal before the incremental router sees them; the repair on the global
route's wires then adds 383 buffers where p2 added 848 at that step. On
t-h's databases (run c1-dbg3) the route stage passed the point, and its
global route after repair read setup -0.168 ns and hold +0.039 ns.

Run c2
------

Run c2 is ``make finish THREADS=8`` in c1's clone, pulled to commit
1515a44. Every stage before the route stage is c1's, and the flow files of
those stages equal 1515a44's, so the build is what a clean checkout of
1515a44 gives. The route stage took 69 min 30 s and ended with 0 router and
0 antenna violations; finishing wrote the sealed and filled GDS. Sign-off
was not run on c2. On its databases, ``make hold-cells``, ``make
area-report`` (route stage's database), ``make power-ratio`` and ``make
clock-report`` (final netlist and extraction):

.. image:: c2.png
   :width: 300

==============================================  ==================  ==================  ==============
figure                                          r1 (release 1.0)    c2                  1.1 target
==============================================  ==================  ==================  ==============
full-load standard-cell power, typical          14.532 mW           12.287 mW           13.0 mW
idle                                            2.124 mW (14.6%)    1.549 mW (12.6%)    1.7 mW, 13%
quarter load, share                             39.2%               38.3%               38.5%
clk_core skew at the registers, func, slow      1.378 ns            1.016 ns            1.0 ns
hold cells after routing                        1,849               912                 900
chains of them on scan shift paths             not counted         68                  300
cell area after routing                         825,069 um2         775,781 um2         770,000 um2
register setup, slow (flow's extraction)        +0.310 (sign-off)   -0.568 ns           +0.15 ns
tdo setup, slow (flow's extraction)             -0.124 ns           -0.090 ns           open
==============================================  ==================  ==================  ==============

Power figures are estimates (zero-delay simulation at the typical corner).
The hold-cell report counts 912 cells in 632 chains; by cause (scan mode)
289 chains sit behind clock skew over 0.2 ns, 186 on SRAM input pins, 160
on input ports and 68 on scan shift paths. The area report puts 51,868 um2
in the builder's tree buffers (93,382 on r1), 7,341 um2 in 459 lift cells
(1,760 and 108), 14,809 um2 in hold cells (30,148) and 37,398 um2 in the
route stage's wire buffers (25,663), the long scan hops among their nets.

The worst setup path crosses from eg_clk_div to clk_core: core_eg_valid
(launched at 7.03 ns of eg_clk_div latency) to u_mbist_g2.bist_wen
(captured at 4.12 ns), -0.568 ns. The divided clock's registers now arrive
2.3 ns after clk_core's mean (6.97 against 4.67 ns, func, slow), against
1.6 ns on r1, so the crossing has lost 0.7 ns. clk_core's skew is 1.016 ns,
its earliest register u_spi.bit_count[1] and its latest
u_banks.bank_din_q[186]; in scan mode, with the ingress and egress
registers on clk_core, the spread is 1.701 ns.

After c2
--------

Two causes behind c2's figures were found in its final database and tried
on run t-i (c2's flow with each change, from spreading to the clock tree
stage, the tree stage on 8 threads); neither is in the flow yet.

* The worst setup path's launch clock goes through u_clkrst.divide_q,
  whose leaf the lift rule had given three delay cells (1.83 ns at the slow
  corner): the whole eg_clk_div domain follows the divider. Leaving that
  leaf alone brought eg_clk_div's mean from 6.23 to 4.19 ns on t-i, but the
  divider's own leaf (2.27 ns) then set clk_core's register spread to
  2.86 ns at the tree stage, since the divider counts among clk_core's
  registers.
* ``flow_size_clock_buffers`` repeats its pass without estimating the
  wires again, and a swapped cell leaves its nets without parasitics, so
  from the second pass on it sized on pin loads alone: c2's root buffer at
  the clk_core pad, with 0.38 pF of wire, is a sg13g2_buf_4 (0.94 ns to the
  next buffer). With a fresh estimate before each pass, t-i's clk_core mean
  fell from 4.79 to 3.88 ns at the tree stage, but its latest registers
  stayed at 5.13 ns and the spread grew to 1.731 ns (c2: 0.841 ns), so the
  lifts cannot close it without work on the late branches.

What is left
------------

* The eg_clk_div to clk_core crossing (-0.568 ns): the divider's clock must
  come earlier without widening clk_core's spread, for example by giving
  the divider a leaf of its own nearer the trunk and balancing the divided
  tree against the core's.
* The sizing passes need a fresh wire estimate each, and the late branches
  (registers behind two gates, 5.13 ns on t-i) need to come earlier before
  the trunk can keep its faster buffers.
* Skew 0.016 ns, hold cells 12 and area 5,781 um2 over their targets. The
  wire buffers on the long scan hops are the largest new cost.
* Sign-off, DRC, LVS and the function checks have not been run on this
  flow, and no ``make signoff`` from a clean checkout has completed.
