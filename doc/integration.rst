Skagit-QM integration notes
===========================

Skagit-QM is delivered as a complete IHP SG13G2 chip: a sealed and filled die
with its own pad ring of 73 pads, one flat level named ``skagit_chip``. These
notes give what the chip team needs to bond it, put it on a board, bring it up
and test it. The ports, message formats and registers are specified in the
Skagit-QM interface, and the design behind them in the Skagit-QM specification.

The figures in these notes come from release 1.0 (run r1, a clean build of
commit d25c1c1) unless a table names another run. Release 1.0 is not signed
off: the TDO output misses its setup budget at the slow corner (see "TDO
timing"), and "What was not checked" at the end lists what its sign-off
leaves out.

Supplies and pads
-----------------

The core runs from VDD at 1.2 V nominal and was timed from 1.08 V (slow corner)
to 1.32 V (fast corner). The pads run from IOVDD at 3.3 V nominal, 3.0 V to
3.6 V in the pad corners. The SRAMs' VDD! and VDDARRAY! are joined to VDD on
chip, so there is no separate array supply.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 12 12 12

   * - side
     - signal pads
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - west
     - 20
     - 2
     - 2
     - 1
     - 1
   * - east
     - 19
     - 2
     - 2
     - 1
     - 1
   * - north
     - 10
     - 1
     - 1
     - 1
     - 1
   * - south
     - 4
     - 1
     - 1
     - 1
     - 1

The 53 signal pads are sg13g2_IOPadIn for inputs and sg13g2_IOPadOut16mA for
outputs. Every one of the twelve core supply pads must be bonded, because the
static IR budget (1.6% at full-load power) assumes that all of them feed the
core ring. The pad order on each side is in the LEF and GDS. ing_clk is in the
middle of the west pads and eg_clk in the middle of the east pads, and on the
north side the ten signal pads take the west half of the row.

Board loads
-----------

Every output is timed into 8 pF, except tdo, which is timed into 3 pF because
it drives only the next device of a JTAG chain. A heavier load slows the pad
beyond the budgets below.

Every output is driven at all times. spi_miso is driven low while spi_cs_n is
high, irq_n is a push-pull output (low while an enabled status bit is set), and
tdo is driven 0 outside Shift-IR and Shift-DR. None of them can share a line
with another driver without an external buffer.

.. list-table:: Timing at the chip's pins
   :header-rows: 1
   :widths: 28 72

   * - ports
     - requirement
   * - ing_valid, ing_sof, ing_data
     - valid at most 4.5 ns after the rising edge of ing_clk, held until at
       least that edge of the next cycle (0 ns)
   * - eg_valid, eg_sos, eg_data
     - valid at least 8.8 ns before the next rising edge of eg_clk, held at
       least 0 ns after it
   * - tdi, tms
     - launched on the falling edge of TCK, valid within 40% of the period
   * - tdo
     - changes after the falling edge of TCK, valid 40% of the period before
       the rising edge (20 ns at 20 MHz)

Route ing_clk with the ingress data lines and eg_clk with the egress data lines,
matched in length, because the budgets above are measured at the chip's pins.
The PHY's hold requirement must be met within the 0 ns guaranteed at the pins
plus the board skew. ing_xoff, spi_miso and irq_n are asynchronous to their
receivers and must be synchronised there.

Clocks
------

The chip has three clock inputs and forwards one clock. Insertion delays
count from the clock's edge at its input pin, and those of eg_clk_div from
the edge of clk_core at the clk_core pin.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - clock
     - frequency
     - modes
     - source
   * - clk_core
     - 102.4 MHz, 25 MHz in scan
     - func, bist, scan
     - clk_core pin, and in scan the clock of every scanned register
   * - ing_clk
     - 100 MHz
     - func, bist
     - ing_clk pin, forwarded by the host with the ingress bus
   * - tck
     - 20 MHz
     - func, bist, scan
     - tck pin
   * - eg_clk_div
     - 51.2 MHz
     - func, bist
     - clk_core divided by two in u_clkrst, clocks the egress registers
   * - eg_clk
     - 51.2 MHz, 25 MHz in scan
     - func, bist, scan
     - eg_clk pin, a copy of eg_clk_div (of clk_core in scan) through its
       output pad

``make clock-report`` times the final database in each mode at the slow and
the fast corner, one corner at a time, with propagated clocks and the SDC's
derates. For every clock it gives the insertion delay at the register clock
pins (minimum, maximum and mean, with the SRAM clock pins apart) and the
skew, which is the latest less the earliest insertion delay. For the egress
it gives the rise of eg_clk at its pin against the change of every eg_data
bit at its pin, both from the same edge of eg_clk_div. The table below is
that report on the final database of run r1, the release 1.0 run (commit
d25c1c1).

.. list-table:: Insertion delay at the registers (run r1, release 1.0, commit d25c1c1)
   :header-rows: 1
   :widths: 10 8 18 8 10 10 10 10

   * - mode
     - corner
     - clock
     - pins
     - min (ns)
     - max (ns)
     - mean (ns)
     - skew (ns)
   * - func
     - slow
     - clk_core
     - 5123
     - 2.771
     - 4.149
     - 3.532
     - 1.378
   * - func
     - slow
     - clk_core (SRAMs)
     - 10
     - 2.674
     - 3.471
     - 2.941
     - 0.797
   * - func
     - slow
     - ing_clk
     - 882
     - 3.944
     - 4.788
     - 4.629
     - 0.844
   * - func
     - slow
     - tck
     - 112
     - 0.898
     - 1.172
     - 0.909
     - 0.274
   * - func
     - slow
     - eg_clk_div
     - 20
     - 4.624
     - 5.174
     - 5.117
     - 0.550
   * - func
     - fast
     - clk_core
     - 5123
     - 1.344
     - 2.248
     - 1.721
     - 0.904
   * - func
     - fast
     - clk_core (SRAMs)
     - 10
     - 1.287
     - 1.948
     - 1.488
     - 0.660
   * - func
     - fast
     - ing_clk
     - 882
     - 1.697
     - 2.106
     - 2.027
     - 0.408
   * - func
     - fast
     - tck
     - 112
     - 0.386
     - 0.484
     - 0.391
     - 0.098
   * - func
     - fast
     - eg_clk_div
     - 20
     - 2.122
     - 2.384
     - 2.355
     - 0.262
   * - scan
     - slow
     - clk_core
     - 6025
     - 2.771
     - 4.723
     - 3.682
     - 1.952
   * - scan
     - slow
     - clk_core (SRAMs)
     - 10
     - 2.674
     - 3.471
     - 2.941
     - 0.797
   * - scan
     - slow
     - tck
     - 112
     - 0.898
     - 1.172
     - 0.909
     - 0.274
   * - scan
     - fast
     - clk_core
     - 6025
     - 1.344
     - 2.341
     - 1.800
     - 0.998
   * - scan
     - fast
     - clk_core (SRAMs)
     - 10
     - 1.287
     - 1.948
     - 1.488
     - 0.660
   * - scan
     - fast
     - tck
     - 112
     - 0.386
     - 0.484
     - 0.391
     - 0.098
   * - bist
     - slow
     - clk_core
     - 5123
     - 2.771
     - 4.149
     - 3.532
     - 1.378
   * - bist
     - slow
     - clk_core (SRAMs)
     - 10
     - 2.674
     - 3.471
     - 2.941
     - 0.797
   * - bist
     - slow
     - ing_clk
     - 882
     - 3.944
     - 4.788
     - 4.629
     - 0.844
   * - bist
     - slow
     - tck
     - 112
     - 0.898
     - 1.172
     - 0.909
     - 0.274
   * - bist
     - slow
     - eg_clk_div
     - 20
     - 4.624
     - 5.174
     - 5.117
     - 0.550
   * - bist
     - fast
     - clk_core
     - 5123
     - 1.344
     - 2.248
     - 1.721
     - 0.904
   * - bist
     - fast
     - clk_core (SRAMs)
     - 10
     - 1.287
     - 1.948
     - 1.488
     - 0.660
   * - bist
     - fast
     - ing_clk
     - 882
     - 1.697
     - 2.106
     - 2.027
     - 0.408
   * - bist
     - fast
     - tck
     - 112
     - 0.386
     - 0.484
     - 0.391
     - 0.098
   * - bist
     - fast
     - eg_clk_div
     - 20
     - 2.122
     - 2.384
     - 2.355
     - 0.262

The rows run over func, scan and bist, the slow and fast corners and the five
clocks. scan has no ing_clk and no eg_clk_div, and eg_clk has no register of
its own. The TDO register has its own branch from the tck pad (see "TDO
timing" below), and its insertion delay counts from the falling edge of TCK.

The egress part of the same report gives, from the rising edge of eg_clk_div
(clk_core in scan), the arrival of eg_clk at its pin, early and late, the
earliest early and the latest late arrival of any eg_data bit at its pin,
and the data's change after eg_clk: the earliest data less the latest
clock, and the latest data less the earliest clock. A PHY that samples on
the next rising edge of eg_clk sees the data settle this long after the
edge that launched it.

.. list-table:: eg_clk against eg_data at the pins (run r1, release 1.0)
   :header-rows: 1
   :widths: 10 8 12 12 12 12 12 12

   * - mode
     - corner
     - eg_clk min (ns)
     - eg_clk max (ns)
     - data min (ns)
     - data max (ns)
     - change after eg_clk, min (ns)
     - change after eg_clk, max (ns)
   * - func
     - slow
     - 7.699
     - 8.628
     - 9.281
     - 11.703
     - 0.653
     - 4.004
   * - func
     - fast
     - 3.421
     - 3.839
     - 3.875
     - 5.145
     - 0.036
     - 1.724
   * - scan
     - slow
     - 6.085
     - 6.829
     - 7.667
     - 10.501
     - 0.838
     - 4.416
   * - scan
     - fast
     - 2.736
     - 3.076
     - 3.190
     - 4.676
     - 0.114
     - 1.940
   * - bist
     - slow
     - 7.699
     - 8.628
     - 9.281
     - 11.703
     - 0.653
     - 4.004
   * - bist
     - fast
     - 3.421
     - 3.839
     - 3.875
     - 5.145
     - 0.036
     - 1.724

TDO timing
----------

TDO changes on the falling edge of TCK and the next device of the chain
samples it on the rising edge, so the path has half a TCK period. The next
device takes 40% of the period T and the SDC's setup uncertainty 0.3 ns,
which leaves the chip 0.1 T - 0.3 ns for the falling edge through the tck
pad, the TDO register's clock to output and the tdo pad into 3 pF (4.70 ns
at 20 MHz).

On runs full-4, v1 and r1 that path takes 4.83 ns at the slow corner with the SDC's
derates. It meets the 40% budget when 0.1 T - 0.3 ns is at least 4.83 ns,
that is for a period of at least 51.3 ns, so the highest TCK at which TDO
meets its budget at the slow corner is 19.4 MHz (rounded down). At 20 MHz
TDO is 0.13 ns late at the slow corner. On run r1, the release 1.0 run, it
has 1.79 ns of slack at the typical corner and 2.71 ns at the fast corner.

.. list-table:: TDO at 20 MHz, func mode
   :header-rows: 1
   :widths: 30 35 35

   * - corner
     - slack (ns)
     - run
   * - slow
     - -0.126
     - r1 (full-4 and v1 the same)
   * - typical
     - +1.788
     - r1 (v1 the same)
   * - fast
     - +2.710
     - r1 (v1 the same)

Reset and bring-up
------------------

1. Ramp the supplies with rst_n held low and test_mode and scan_en at 0.
   Start clk_core (102.4 MHz) and ing_clk (100 MHz). rst_n is asserted
   asynchronously, so it takes effect at once. eg_clk is held low while rst_n
   is low.
2. Release rst_n. Each clock domain leaves reset after two edges of its own
   clock. The ingress domain stays in reset for as long as ing_clk is stopped.
3. Wait until STATUS.INGRESS_READY reads 1, or ing_xoff has been seen low,
   with ing_clk running. Messages sent before that are lost.
4. Configure over SPI (mode 0, up to 10 MHz). Read ID (0x5A61) and NUM_FLOWS
   to check the connection, set IRQ_ENABLE, and clear FLOW_CONTROL.ADMIT for
   any flow that must not take frames. CONTROL resets with ENABLE at 1, so the
   datapath takes messages as soon as the ingress is ready. Send no message
   until the configuration is complete.
5. Start sending frames and grants.

test_mode and scan_en must be held at 0 whenever the chip is not under test,
and neither may be left floating on the board. scan_en drives the test enable
of every clock gate and the scan select of every scan flop directly, also with
test_mode at 0, so a scan_en that floats or idles high shifts the whole chip
state on every clock.

After CONTROL.INGRESS_RESET is cleared, the host waits until INGRESS_READY
reads 1. ing_xoff is no sign of readiness there, because INGRESS_RESET keeps
the committed frames, and ing_xoff stays 1 while they leave fewer than 200
unreserved cells.

Host rules
----------

The host must follow these rules, and the chip loses frames or grants when it
does not.

- After ing_xoff rises at the pin, the host may begin at most one more frame
  message, within 32 ing_clk cycles, and then begins none until ing_xoff falls.
  A message already begun is sent to its end.
- Grants are not held back by ing_xoff and should be sent as the maps require.
- After rst_n, or after INGRESS_RESET is cleared, no message is sent, grants
  included, until STATUS.INGRESS_READY reads 1. After rst_n alone, ing_xoff
  seen low serves as well.
- A grant is served only after every frame sent before it on the bus has been
  committed or dropped, so a flow's frames should be sent before the grants
  meant to carry them.
- A beat with ing_sof at 1 always begins a new message, and cuts short any frame
  message still in progress, which is then aborted.

A host that keeps the ing_xoff rule loses no frame for lack of room. The ingress
bus, its message formats and the drop rules are in "Ingress bus" of the
Skagit-QM interface.

PHY side
--------

eg_clk is forwarded from the chip at 51.2 MHz, half of clk_core, and runs
whenever rst_n is high. eg_valid, eg_sos and eg_data change after the rising
edge of eg_clk, and the PHY samples them at the next rising edge.

The length of every segment is fixed by its grant. A grant of G bytes gives
exactly G bytes on the egress, sent as ceil(G/2) beats with eg_sos on the first
one. The G bytes are the 8-byte header, then the data bytes from the flow's
backlog, then fill bytes of 0x00. DATA_BYTES in the header tells the PHY how
many data bytes there are. When G is odd, the low byte of the last beat is 0x00
and is not part of the segment, and the PHY discards it. The PHY knows G from
its own copy of the map, so it always knows where a segment ends, even for an
empty flow. Segments may follow each other without an idle beat.

Memory BIST through the TAP
---------------------------

The four March controllers are reached through the TAP and the IJTAG network,
with TCK at up to 19.4 MHz where TDO must meet its 40% budget at the slow
corner (see "TDO timing").
The IJTAG instruction is 0b0100. Its register is a chain of
four SIBs, and opening SIB n inserts the group n TDR right after it. With every
SIB open the chain is 21 bits long. The table lists the bits in order from TDI
to TDO, so the last bit shifted in lands in position 1 and the first bit
shifted out comes from position 21.

.. list-table::
   :header-rows: 1
   :widths: 10 26 16 16 16 16

   * - position
     - bit
     - clear (step 5)
     - start (step 6)
     - close (step 7)
     - poll (step 9)
   * - 1
     - SIB0
     - 1
     - 1
     - 0
     - 1
   * - 2 to 5
     - group 0 FAIL 3 to 0
     - any
     - any
     - any
     - read
   * - 6
     - group 0 DONE
     - any
     - any
     - any
     - read
   * - 7
     - group 0 START
     - 0
     - 1
     - 1
     - 1
   * - 8
     - SIB1
     - 1
     - 1
     - 0
     - 1
   * - 9, 10
     - group 1 FAIL 1, 0
     - any
     - any
     - any
     - read
   * - 11
     - group 1 DONE
     - any
     - any
     - any
     - read
   * - 12
     - group 1 START
     - 0
     - 1
     - 1
     - 1
   * - 13
     - SIB2
     - 1
     - 1
     - 0
     - 1
   * - 14, 15
     - group 2 FAIL 1, 0
     - any
     - any
     - any
     - read
   * - 16
     - group 2 DONE
     - any
     - any
     - any
     - read
   * - 17
     - group 2 START
     - 0
     - 1
     - 1
     - 1
   * - 18
     - SIB3
     - 1
     - 1
     - 0
     - 1
   * - 19
     - group 3 FAIL 0
     - any
     - any
     - any
     - read
   * - 20
     - group 3 DONE
     - any
     - any
     - any
     - read
   * - 21
     - group 3 START
     - 0
     - 1
     - 1
     - 1

The procedure for running all four groups together:

1. Over SPI, write CONTROL with ENABLE at 0, stop sending messages, and poll
   STATUS until DRAINED reads 1. A run starts only while the datapath is
   drained.
2. Reset the TAP (trst_n low, or five TCK cycles with TMS at 1) and go to
   Run-Test/Idle.
3. Shift 0b0100 into the IR and pass Update-IR. The bits shifted out are the
   captured 0b0001.
4. Shift four 1s through the closed chain and pass Update-DR. Every SIB is
   open, and the chain is 21 bits long.
5. Shift the "clear" column and pass Update-DR. This writes every START to 0,
   in case an earlier session left one at 1. START is a level, and a run begins
   only when the core sees it rise.
6. Shift the "start" column and pass Update-DR. Every START goes from 0 to 1,
   and each group starts a run.
7. Optionally shift the "close" column and pass Update-DR. The SIBs close and
   the chain is 4 bits long again, while START keeps its value and the runs go
   on.
8. Wait in Run-Test/Idle. Groups 0 and 1 take about 100 us (10 x 1024 cycles
   of clk_core), about 2,000 TCK cycles at 20 MHz. Group 3 takes about 25 us
   and group 2 about 6.3 us.
9. If the SIBs were closed, reopen them as in step 4. Then shift the "poll"
   column. Capture-DR loads DONE and FAIL, and the poll values write back what
   is already there, so Update-DR changes nothing. Repeat until every DONE is 1.
   DONE reaches the TCK domain through a synchroniser, a few TCK cycles after
   the run ends.
10. A group passed when all its FAIL bits are 0. Each FAIL bit names one
    memory, as listed in "IJTAG network" of the Skagit-QM interface.
11. Shift the "clear" column and pass Update-DR, which writes every START to
    0. Then shift the "close" column with every START at 0 and pass Update-DR,
    which closes the SIBs and leaves START at 0 for the next session.
12. Write CONTROL with ENABLE at 1. The datapath restarts empty, as listed in
    "IJTAG network" of the Skagit-QM interface.

Every scan from step 6 to step 10 must keep START at 1. Writing it to 0 and
back to 1 in between starts a new run when the current one ends.

trst_n during a session closes the SIBs and writes START to 0, which starts no
run. A run in progress goes on, and its DONE and FAIL can still be read after
steps 3, 4 and 9. rst_n stops a run in progress and clears the controllers, so
read the results before any functional reset.

Scan
----

Scan uses four chains of equal length, with every register outside the TCK
domain on them.

- test_mode is held at 1 for the whole test. It selects clk_core at every
  scanned register's clock root, bypasses the reset synchronisers and holds the
  SRAMs disabled.
- clk_core is the scan clock, at up to 25 MHz (40 ns).
- scan_en at 1 shifts, and at 0 captures.
- Chain i enters on ing_data[i] and leaves on eg_data[i], for i from 0 to 3.
  Inputs and outputs are timed to 40% of the 40 ns period (16 ns).
- rst_n reaches the flops directly while test_mode is 1, so hold it at 1 during
  shift and capture.
- The TAP and IJTAG registers are not on the chains and are tested through the
  TAP.

The chain order is set by placement, so the chain contents and lengths are
taken from the final netlist.

Power by workload
-----------------

The power figures come from ``make power-report`` on the final netlist with
its extracted parasitics. Three bench runs on that netlist give the switching
activity: ``test=full_load`` (line-rate ingress and 16-byte grants on every
flow), ``test=load25`` (a quarter of both) and ``test=idle`` (clocks running,
no traffic). TCK is stopped in all three, as it is with no tester attached,
and its clock is left out. Each figure is the mean over a window of 20 us of
simulated time, from 12 to 32 us after the start of the run, which lies in
the traffic of the two loads before the buffer fills and in the idle run's
quiet period.

Standard cells and SRAMs are on VDD, because the SRAMs' VDD! and VDDARRAY!
are joined to VDD. The pad Liberty gives each power table its supply, so pad
power is split into its VDD and IOVDD shares, and the IOVDD share includes
the board loads of "Board loads" above. The figures are estimates, because
the activity comes from a simulation without timing, which counts no
glitches. The kit has slow views of all four SRAMs, so no figure rests on a
typical-only SRAM model. The table comes from ``make power-report`` on the
final netlist and extraction of run r1, the release 1.0 run (commit
d25c1c1), each run over its window of 12 to 32 us of simulated time.

.. list-table:: Power by workload (run r1, estimates)
   :header-rows: 1
   :widths: 14 10 12 12 12 12 14 14

   * - run
     - corner
     - standard cells, VDD (mW)
     - SRAMs, VDD (mW)
     - pads, VDD (mW)
     - pads, IOVDD (mW)
     - VDD total (mW)
     - IOVDD total (mW)
   * - full_load
     - typical
     - 14.450
     - 0.856
     - 0.050
     - 21.979
     - 15.356
     - 21.979
   * - load25
     - typical
     - 5.663
     - 0.128
     - 0.046
     - 9.602
     - 5.837
     - 9.602
   * - idle
     - typical
     - 2.105
     - 0.004
     - 0.018
     - 5.247
     - 2.127
     - 5.247
   * - full_load
     - slow
     - 11.750
     - 0.730
     - 0.039
     - 18.037
     - 12.519
     - 18.037
   * - load25
     - slow
     - 4.615
     - 0.129
     - 0.036
     - 7.880
     - 4.780
     - 7.880
   * - idle
     - slow
     - 1.712
     - 0.025
     - 0.014
     - 4.306
     - 1.751
     - 4.306

Idle power is split further into groups of cells, at both corners. The clock
tree's cells are classed by a walk from each clock's source. The ungated
trunk is every tree cell with no clock gate between it and the clock's
source, the gated branches are the tree cells below a gate, and the SRAM
clock buffers are the tree buffers that drive an SRAM clock pin, whether
gated or not.

.. list-table:: Idle power by group (run r1, estimates)
   :header-rows: 1
   :widths: 52 16 16 16

   * - group
     - cells
     - typical (mW)
     - slow (mW)
   * - ungated clock trunk
     - 140
     - 1.800
     - 1.422
   * - clock gates
     - 597
     - 0.092
     - 0.068
   * - gated clock branches
     - 2736
     - 0.000
     - 0.000
   * - SRAM clock buffers
     - 11
     - 0.000
     - 0.000
   * - ungated registers
     - 156
     - 0.195
     - 0.156
   * - leakage, every cell
     - 
     - 0.017
     - 0.087
   * - other standard cells
     - 
     - 0.005
     - 0.005
   * - SRAMs
     - 9
     - 0.000
     - 0.000
   * - pads
     - 73
     - 5.265
     - 4.320

Every group but leakage is dynamic power (internal and switching), and the
groups add up to the idle total.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - the sealed, filled die with its pad ring
   * - LEF
     - the die's abstract with its pads and the keep-out
   * - Liberty
     - the chip's pin timing at the slow, typical and fast corners
   * - netlist
     - the final Verilog netlist, with pads, scan chains and the flow's
       delay cells
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - one constraint file for each mode: func, scan and bist

With them come the power figures at idle, quarter load and full load, and the
log of the final-netlist simulation that runs every BIST group together.

Keep-out for the process monitor and thermal sensor
---------------------------------------------------

A 300 by 300 um area in the north-east corner of the core is kept free for a
process monitor and a thermal sensor that are added at tapeout. It holds no
standard cells, and it has routing blockages on Metal1 to Metal5, standard-cell
rails included. Only the TopMetal1 and TopMetal2 power stripes cross it, so VDD
and VSS are available there on the top metals. No signal of the chip enters the
area, and the east and north pads all stay clear of it.

.. list-table:: Keep-out contents in the final GDS
   :header-rows: 1
   :widths: 30 70

   * - layers
     - content
   * - Activ, GatPoly, wells and implants
     - none, as there are no cells and the Activ and GatPoly fill leaves the
       area out
   * - Metal1 to Metal5, Cont, Via1 to Via4
     - none, as there are no rails and no routing and the kit's metal fill
       squares that overlap the area are removed
   * - TopVia1
     - none, because the grid's via stacks end on the rails outside
   * - TopMetal1
     - VDD and VSS stripes, vertical, 4 um wide on a 60 um pitch, and fill
   * - TopVia2
     - vias where stripes of the same net cross
   * - TopMetal2
     - VDD and VSS stripes, horizontal, 4 um wide on a 60 um pitch, and fill

At tapeout the layouts of the monitor and the sensor are merged into the top
cell of the final GDS, inside the area. They take VDD and VSS from the
TopMetal1 stripes through their own TopVia1 and via stacks, and on TopMetal1
and TopMetal2 they must stay clear of the stripes. The top-metal fill is
removed where their shapes go. Because the finished GDS has no Activ,
GatPoly or Metal1 to Metal5 shapes in the area, their layouts must bring
their own fill there, so that every window that covers the area still meets
the kit's density rules (for example at least 25% of Activ and of Metal1 in
any 800 by 800 um window, AFil.g2 and M1Fil.h). The empty area alone is 14%
of such a window. DRC and LVS are then run again on the merged GDS.

In the final database of release 1.0 (core 1528.8 by 2422.98 um inside a
2249 by 3149 um die) the area spans 1,588.8 to 1,888.8 um in x and 2,485.86
to 2,785.86 um in y from the die's south-west corner. The outline is fixed
at RTL freeze.

What was not checked
--------------------

These notes and release 1.0 rest on the sign-off run and the project's own
checks of run r1. Left out of them, or judged only in part:

* TDO output setup at the slow corner with a 20 MHz TCK: it misses by
  0.126 ns, and the release is not signed off while it stands. TCK at
  19.4 MHz or below meets it.
* Extraction: the kit's OpenRCX rules are nominal only. Sign-off takes the
  slow corner's RC as the nominal capacitance times 1.12 and the fast one's
  as times 0.88, and the three SPEF views are one extraction.
* TopMetal2 space beside wide lines (the kit's TM2.bR, 5.0 um beside a
  line wider than 5.0 um over a run of more than 50 um) is not reported by
  sign-off's DRC deck. Release 1.0's GDS breaks it: the core ring's VDD and
  VSS wires on TopMetal2 run 4 um apart along the south and north sides of
  the core. On the same ring and outline (commit 7197d9c) ``make
  check-tm2`` finds the two markers at (1,124.40, 344.88) and (1,124.40,
  2,803.86) um; it was not run on release 1.0's GDS. From commit e36afc0
  the ring's wires are 6 um apart, and ``make check-tm2`` passes on the
  final GDS of run rc9.
* SRAMs, I/O cells and bond pads are black boxes in DRC and LVS: their
  insides are the kit's. 903 markers where a bond pad meets its I/O cell
  (Pad.fR on Metal2 to TopMetal2) lie inside those black boxes and are not
  counted. The inputs of sg13g2_IOPadOut16mA and the bond pads have no
  antenna gate area in their LEF and are not checked for antennas.
* Power and IR drop are estimates: activity from zero-delay simulations
  (no glitch power), static drop with ideal supplies at the pads, the pads'
  own current left out, and IOVDD and IOVSS not analysed.
* Noise, crosstalk, electromigration and dynamic IR drop were not analysed,
  and no statistical (Monte Carlo) timing was run.
* Equivalence of the final netlist to the RTL is a proof for all but 3 of
  20,613 compare points (u_frag.u_reader.cursor_offset[2:0]), which rest on
  20,000 random cycles; it compares with scan_en at 0, and eg_data[3:0]
  (the scan outputs) are not compared.
* Scan: shift through all four chains is simulated on the final netlist; no
  ATPG pattern set or fault coverage figure is given.
* Five mutants of the RTL survive the benches, with their reasons in the
  testbench notes.
* The process monitor and thermal sensor are not in the GDS; DRC, density
  and LVS must be run again on the merged layout.
