Eighth back-end pass
====================

This pass measured what full-4's ECO stage would have given had its
rerouted design been kept (run t1), changed the ECO stage (commit 78c3a53),
and ran ``make signoff`` on that commit with full-4's databases up to the
route stage, whose inputs had not changed (run eco-1). The ECO's rerouted
design was again dropped by its keep rule, so eco-1's final database is
full-4's, and every sign-off and own-check figure of full-4 stands.

Run t1: full-4's rerouted ECO design
------------------------------------

full-4's ECO stage repaired 67 slew, 11 fanout and 39 capacitance
violations and rerouted cleanly (0 router and 0 antenna violations), but its
keep rule compared the worse of setup and hold, which was tdo's -0.124 ns
before and after, so the routed database went on. Run t1 finished the
rerouted database (``eco_rerouted.odb``) on 8 threads and ran sign-off with
``--only slack,clocks,electrical`` and ``make power-ratio``:

=================================  ===========  =============================
item                               full-4       t1
=================================  ===========  =============================
tdo output setup, slow             -0.126 ns    -0.1265 ns
removal, scan, fast                met          -0.077 ns, rst_n to the core
                                                reset synchroniser (2 of
                                                1,805 endpoints)
ing_clk port skew                  0.594 ns     0.5923 ns (beat_sof)
clock-pin slew, typical            209.0 ps     186.94 ps on one pin,
                                   (2 pins)     u_banks.buffer_data[94]
capacitance, slow corner           18 pins      18 pins: repair buffers
                                                wire35696 (351.4 fF) and
                                                wire35727 (338.6 fF) against
                                                300 fF, SRAM A_DOUT pins
slew, slow corner                  9 pins       4 pins (ctx_tail's
                                                A_DIN[35] 1.109 ns)
idle power (estimate)              15.05%       15.1% (2.230 of 14.786 mW)
=================================  ===========  =============================

The repair made on the extracted wires does not survive the reroute: its
new buffers were sized against nets the timer took as unloaded. The
A_DOUT[49] pin of ctx_tail drives 290 um of wire to a sg13g2_buf_8 at the
macro column's edge.

ECO stage changes (commit 78c3a53)
----------------------------------

* Keep rule: setup at every endpoint but tdo and hold at least the routed
  design's where that was negative, or zero; tdo within 5 ps of its routed
  slack; no more pins over their capacitance and slew limits.
* SRAM outputs over 40 fF and inputs over 0.4 ns of slew get a buffer 5 um
  outside the macro edge (62 and 54 on full-4's routed database).
* Ungated clock buffers are sized to their extracted load (46 sg13g2_buf_16
  made buf_4 or buf_8). full-4's final netlist with those 46 cells swapped,
  with full-4's SPEF and activities, gives idle 1.956 of 14.529 mW, 13.5%
  (an estimate from a netlist that no flow run produced).
* Buffer-driven clock leaves with a register pin over 0.13 ns and a sink
  over 150 um from the driver get a twin among the far sinks (5).
* Ingress port registers more than 0.3 ns before their mean arrival get a
  delay cell and a buffer (beat_sof and beat_valid, 0.57 and 0.54 ns early).
* rst_n's removal at the core reset synchroniser is timed in the session,
  0.15 ns early, so that hold repair covers it (10 hold cells).
* repair_design keeps 20% capacitance and slew margins (124 buffers, 149
  cells resized).

Run eco-1: make signoff on commit 78c3a53
-----------------------------------------

Run eco-1 is ``make signoff THREADS=8`` on a clone of 78c3a53 whose build
folder held a copy of full-4's stage databases; the stamps (content hashes)
of every stage up to the route stage matched, so the ECO stage, finishing,
the full ``signoff run`` and the own checks ran anew. The ECO stage
(3,075 s) wrote::

  routed: setup -0.124 ns (+0.353 ns but tdo), hold +0.022 ns,
          59 capacitance and 31 slew misses (this session's limits)
  rerouted: 0 router and 0 antenna violations, 458 cells changed
            setup -0.744 ns (every endpoint but tdo), tdo -0.102 ns,
            hold -0.035 ns, 51 capacitance and 337 slew misses
  kept routed

Read on the rerouted database with the flow's extraction, the worst path
(core_eg_valid to u_mbist_g3.active) passes wire35720, a sg13g2_buf_1 that
repair_design added and that drives 0.26 pF with 1.35 ns of slew once
routed. The margins made repair_design add buffers on nets whose wires the
timer did not know, which is the failure recorded for route-2; the new
edits were not judged on their own. The full sign-off run gave full-4's
verdict (SIGNOFF OPEN, 26 passed; open: slack, clocks, electrical; DRC at
4,689 s, LVS at 3,002 s), and ``make signoff`` ended
``failed: power-ratio`` with idle 2.227 of 14.800 mW, as full-4.

What is left
------------

* The ECO's repairs need wire estimates for the nets they create: a global
  route of the edited nets (or a placement estimate of those nets alone)
  before repair_design, instead of repairing on the SPEF.
* The SRAM pin buffers, ungated clock sizing, far-sink twins and port lift
  are to be judged apart from the repairs, in a run whose reroute is kept.
* TDO output setup (-0.126 ns), after three attempts.
