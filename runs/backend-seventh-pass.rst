Seventh back-end pass
=====================

This pass traced heads-1's scan-mode port skew miss to one clock gate, changed
the clock tree stage for it, tried and took out a lift of the ingress port
registers, and ran ``make signoff`` from a clean checkout of the resulting
flow (run full-4). A trial of buffers at the SRAM pins ran beside it on the
same RTL (run pins-1).

Scan-mode port skew on heads-1, traced
--------------------------------------

Sign-off of heads-1 held 95 of 6,025 scan-mode port registers more than
1.2 ns after the mean arrival of clk_core at the slow corner (worst
u_banks.bank_din_q[158] at 4.812 ns, mean 3.467 ns). The clock path of that
register, read with OpenSTA on heads-1's sign-off database and SPEF (slow
corner, scan mode), against the same path on full-3's::

                                       full-3            heads-1
  clock_gate_twin_33/GCLK load         179.1 fF          252.6 fF
  its slew                             1.128 ns          1.587 ns
  its delay (sg13g2_slgcp_1)           0.837 ns          1.118 ns
  the register's clock pin (early)     4.133 ns          4.544 ns

clock_gate_twin_33 is a twin made for the registers east of the macro column
of a gate whose registers lie on both sides. It drives eight sinks or fewer,
so the clock tree stage gave it no root buffer, yet its loads (a second gate,
clock_gate_twin_19, and tree buffers) are spread along the column, and the
tree builder's first buffer stood far from it. The sg13g2_slgcp_1 then drove
the long wire itself, and heads-1's detailed route made it longer than
full-3's. Every other stage on the path is within 0.1 ns of full-3's.

The clock tree stage now gives every clock gate or test-mode mux whose
output slews more than 0.3 ns at the slow corner on the global route's wires
a sg13g2_buf_16 beside it, which drives the gate's net from there. On full-4
this took in 11 gates (clock_gate_twin_33 at 0.87 ns among them, and the
clock gates of banks 0, 1 and 3).

Ingress port lift, tried and taken out
--------------------------------------

Sign-off holds the registers that sample the ingress pads to 0.5 ns of
their own mean arrival; heads-1 had u_ingress.beat_sof 0.583 ns before it.
The clock tree stage's lift compares each leaf with the mean of every
ing_clk register, synchronisers included, which arrive earlier, so it did
not act on beat_sof. A second lift was added that finds the 18 registers fed
from ing_data, ing_sof and ing_valid from their pads and lifts any leaf of
theirs more than 0.3 ns before their own mean. In the first try of the run
(commit 0c04f80) it acted on the wrong leaves::

  ingress port leaf clock_lift_36_1_net: 0.57 ns before the port
    registers' mean, 1 delay cells
  ingress port leaf clock_lift_37_1_net: 0.55 ns before the port
    registers' mean, 1 delay cells
  ingress port registers: 18, mean arrival 4.71 ns, 2 leaves lifted

Those are leaves of beat_data, which sign-off of heads-1 read on time (clock
pins at 14.03 ns on the setup path, against 13.48 ns for beat_sof, slow
corner, func). At the clock tree stage the global route's arrivals do not
order these leaves as the extracted arrivals do, so a lift there would move
the wrong registers. The lift was taken out (commit 41c15af) and that try
was stopped in its scan hold stage; full-4 ran without it.

The structural difference is in the trees: beat_data's clock passes a clock
gate, its root buffer and two tree buffers, beat_sof's one small gate only,
and both then take one lift delay cell. A fix has to act where the
arrivals are known, on extracted wires.

Run full-4: make signoff from a clean checkout
----------------------------------------------

Run full-4 is ``make signoff THREADS=8`` on a fresh clone of commit 41c15af
(RTL of 2ef5dd0), with ``build/`` a link to an empty folder. Every flow
stage ran, from synthesis to the GDS:

============  =======  =============================================
stage          time    result
============  =======  =============================================
synth           36 s   28,375 cells
floorplan       12 s   2249 x 3149 um
pdn              8 s
place          253 s
spread         330 s
dft             24 s   chains of 1507, 1506, 1506 and 1506 flops
cts            669 s   48 gate twins, 11 gate outputs buffered,
                       61 leaves lifted (63 delay cells)
hold           103 s   1,399 hold cells
scan_hold      228 s   16 chain-head delay cells
route         5366 s   0 router and 0 antenna violations
eco           3191 s   reroute: setup -0.124 ns, hold +0.006 ns against
                       the routed -0.124 and +0.022 ns; kept the routed
                       database
finish        1561 s   sealed and filled GDS
============  =======  =============================================

The route stage's repairs at global route::

  global route: setup -2.379 ns, hold -0.078 ns
  repair_design: 1051 slew, 65 fanout, 523 capacitance violations;
                 929 buffers in 880 nets, 712 cells resized
  hold: 5150 endpoints under the 0.2 ns margin; RSZ-0064
  global route after repair: setup -0.205 ns (tdo), hold +0.015 ns

On the flow's extraction after detailed routing setup is -0.124 ns (tdo,
the only endpoint below zero) and hold +0.022 ns at the slow corner;
standard-cell area is 893,155 um2 with 6,245 hold cells (heads-1 899,146 um2
and 6,609; full-3 806,978 um2 and 1,864).

The full ``signoff run`` (8 jobs, 91 minutes; DRC was the last check to
end, at 5,459 s, on a machine shared with a 4-thread run) gave::

  SIGNOFF OPEN skagit_chip (not signed off): 26 passed; open: slack,
  clocks, electrical; not applicable: frozen, rebuilt, levels, faults,
  record

DRC (863 KLayout rules and density) and LVS pass, and so do sdc,
constrained, exceptions, crossings, gatesim (24 of 24 items), IR (0.118%
on VDD, 0.108% on VSS) and routing (0 opens and shorts on 43,495 signal
nets). The record check wrote its figures to ``runs/signoff.csv``.

=================================  ===========  ===========================
item                               heads-1      full-4
=================================  ===========  ===========================
setup, registers, slow             +0.181 ns    +0.216 ns (core_eg_valid to
                                                u_mbist_g3.active)
output setup, tdo                  -0.126 ns    -0.126 ns
hold, func, slow / typ / fast      +0.222 /     +0.102 / +0.112 / +0.057 ns
                                   +0.125 /
                                   +0.048 ns
hold, scan, slow / fast            +0.345 /     +0.328 / +0.090 ns
                                   +0.027 ns
clock-pin slew, typical            115.9 ps     209.0 ps on 2 pins
ing_clk port skew                  0.583 ns     0.594 ns (2 of 20)
scan clk_core port skew            1.345 ns     0.854 ns, met
slew, slow corner                  12 pins      9 pins
capacitance, slow corner           18 pins      18 pins
=================================  ===========  ===========================

The gate-output buffers removed the scan-mode port skew miss: the banks'
write-data registers now arrive within 0.85 ns of the mean, and the latest
port register is u_banks.read_valid_3. Two clock pins of one leaf net now
miss the slew limit, u_banks.buffer_data[29] and [30], which stand in a
channel of the macro column 420 um from their leaf buffer; the leaf is the
same on heads-1, where its routed wire stayed under the limit.

The own checks then ran in the order ``make signoff`` gives them:

==========================  ======  ==============================================
check                       result  figure
==========================  ======  ==============================================
scan-shift                  pass    all four chains shift on the final netlist
scan-shift-bad              pass    fails with a cut chain, as it must
check-scan-chains-bad       pass    fails with a cut chain, as it must
check-scan-enable-bad       pass    fails with a stray scan enable, as it must
check-final                 pass    chains of 1507, 1506, 1506, 1506 flops;
                                    6,025 of 6,025 scan enables from scan_en;
                                    nothing below TopMetal1 in the keep-out;
                                    63.8% utilization in the final database
check-floorplan-bad         pass
xcheck, xcheck-bad          pass    8 outputs known over 2,000 cycles
power-ratio                 fail    idle 15.05%, 25% load 39.5% of 14.800 mW
                                    (2.227 and 5.846 mW; estimates)
power-ratio-bad             pass
gate-coverage               pass    97.46% of 6,137 flops
gate-coverage-bad           pass
==========================  ======  ==============================================

``make signoff`` ended with ``make signoff: failed: power-ratio``, the one
own check whose figure misses (listed in ``signoff/pending``); the whole
target took 313 minutes, the flow stages 3 h 16 min of it. full-4's final
netlist, DEF and SPEF (but for its date) are the same as those of a copy of
its routed database finished and signed off on 4 threads ahead of it, from
which the figures above were first read.

Run pins-1: a buffer at each SRAM pin, a trial
----------------------------------------------

Run pins-1 is full-4's flow (commit 41c15af) on 4 threads with two changes
to the route stage, which are not in this revision's flow:

* before the global route, each SRAM output that drives standard cells gets
  a sg13g2_buf_2 in the channel 5 um below its pin, which takes all its
  loads, and each SRAM input driven by a standard cell (not a tie cell) gets
  one there that alone drives the pin; clock pins are left alone. This made
  1,553 buffers. The long channel wires then hang on standard-cell pins,
  whose limits the repairs at global route see with their margins;
* the hold repair at global route may add up to 10% of the instances as
  buffers instead of 5%. With 5% the first try stopped with RSZ-0060 (buffer
  limit reached) after 2,143 hold buffers, at -0.235 ns before the repair.

Its ECO stage was not run: the finishing stage read a copy of the routed
database, which is what full-4's ECO stage kept. Sign-off ran with
``--only slack,clocks,electrical``::

  global route: setup -2.379 ns, hold -0.235 ns
  global route after repair: setup -0.205 ns (tdo), hold +0.148 ns
  flow extraction: setup -0.124 ns (tdo), hold +0.009 ns at the slow corner
  standard-cell area 902,747 um2, 6,233 hold cells

=================================  ==================  ====================
item                               full-4              pins-1
=================================  ==================  ====================
setup, registers, slow             +0.216 ns           +0.082 ns
tdo output setup                   -0.126 ns           -0.126 ns
hold, func, slow / fast            +0.102 / +0.057 ns  +0.072 / +0.090 ns
removal, scan, fast                met                 -0.040 ns, rst_n to
                                                       the core reset
                                                       synchroniser (2 of
                                                       1,805 endpoints)
clock-pin slew, typical            209.0 ps (2 pins)   131.3 ps, met
ing_clk port skew                  0.594 ns            0.600 ns
scan clk_core port skew            0.854 ns, met       0.876 ns, met
capacitance, slow corner           18 SRAM pins        1 pin: hold34678/X,
                                                       586 fF against 300
slew, slow corner                  9 SRAM pins         2 pins on that net
                                                       (3.91 ns against
                                                       2.51 ns)
=================================  ==================  ====================

The SRAM pins are no longer over any limit. What is left of the electrical
misses is one hold cell of the route stage's repair that drives a 586 fF
net, and a new removal miss on the reset input in scan mode at the fast
corner. The hold cell, hold34678 (sg13g2_dlygate4sd3_1), stands beside its
driver u_banks.free_din_q[8] and feeds place24555, a buffer 380 um away on
the way to the pin buffer of one of u_free's data inputs. The hold repair
runs after repair_design, so nothing sized the delay cell for that wire; a
second repair_design after the hold repair would see it. The removal miss
has not been traced. The clock-pin slew passes on pins-1
because its routes differ, not through a change aimed at it.

What is left
------------

* TDO output setup (-0.126 ns), after three attempts: the pads take the
  budget.
* ing_clk port skew (0.594 ns against 0.5 ns): beat_sof and beat_valid have
  two clock stages fewer than beat_data. The lift at the clock tree stage
  cannot tell these leaves apart on the global route's arrivals (lift-1), so
  the fix belongs where arrivals are extracted, or in the tree's structure.
* Clock-pin slew on full-4 (209 ps at 2 pins): one leaf net of 211 fF
  (clknet_3_7__leaf_clock_root__44040__net) reaches two registers that stand
  in a channel of the macro column, 420 um from its buffer, on a leaf that
  the tree builder's clustering left with three near and two far sinks.
  The same leaf on heads-1 stayed under 150 ps. A leaf driver with sinks far
  from it could take a twin among them, as drivers of more than eight do.
* Electrical: the SRAM pin buffers of pins-1 remove every SRAM pin miss;
  they go into the flow with a second repair_design after the route stage's
  hold repair, and the scan-mode removal miss of pins-1 traced.
* Idle power at 15.05% against 15% (own check, estimates): the ungated part
  of the clock tree. Smaller tree buffers raised both ratios (sizes-1).
