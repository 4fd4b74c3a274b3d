Trial synthesis and placement
=============================

These runs took the RTL through synthesis, floorplan, power grid and global
placement for the first time, and fixed the flow count and the outline.

Flow count
----------

With NUM_FLOWS at 64, synthesis gives 27,781 standard cells (0.500 mm2, pads
and SRAMs aside), of which 6,130 are flops and 475 are clock gates (13 from
the RTL, 462 inferred). The planned size is about 30,000 instances, and 64 is
the largest count that the 64-entry contexts allow, so NUM_FLOWS stays at 64.
The flow-state array of the fragmenter (backlog and bytes left for every flow)
is the largest single part, about 1,700 flops.

Outline
-------

The floorplan stage derives the core from 53% starting utilization of cells
and macros over the core less the keep-out::

  standard cells          499905 um2
  macros                 1412377 um2
  at 53% utilization     3608080 um2
  plus keep-out            90000 um2 = core 3698080 um2
  margin per side            360 um (seal ring and bond pad 140, pads 180, core ring 40)
  core                1525.92 x 2419.20 um
  die                 2246 x 3144 um (height / width 1.400)
  macro column        1947.99 um of macros and 8 channels of 52.92 um

What each run changed
---------------------

place-1 ran on the top with empty units and failed ``check_setup``: OpenSTA
ignores case analysis inside the clock network and reported clk_core as a
second clock on every ingress and egress register through the test-mode
clock muxes. The mode SDCs now disable the unused arc of each clock mux, with
the reason written beside it.

place-2 was the first run on the full RTL. Placement left 5,180 supply pins
of repair buffers unconnected, which the flow's own supply check caught, so a
``global_connect`` now follows every step that adds cells.

place-3 met timing (+0.676 ns), but the TDO register sat 395 um from its pad
because bank 3 covers the middle of the north edge. The TAP pads moved to the
west end of the north side, where the west strip of cells meets them, and
``place.tcl`` puts the TDO register beside its pad.

place-4 and place-5 compared ABC's script with and without the clock period.
The run with the period has 488 fewer cells and 0.2 ns less placed slack,
and the slack left is ample, so the period stays. The RTL also changed a
little between the two runs, so the comparison is loose.

Worst paths in place-5
----------------------

========== ================================================== ===========
group      worst endpoint                                      slack (ns)
========== ================================================== ===========
clk_core   u_frag.backlog[813] from u_frag.segment_read_flow   +0.64
tck        tdo                                                 +0.88
ing_clk    u_ingress.beat_data[15]                             +3.29
eg_clk     eg_data[0]                                          +4.15
eg_clk_div core_eg_data[4]                                     +7.86
async      ing_xoff                                            +3.79
========== ================================================== ===========

The clk_core path is the fragmenter's backlog update, a 64:1 read, an adder
and the write back, which the architecture named as the loop to watch. Hold
misses of -0.80 ns are at SRAM inputs and are left to the clock tree stage.

Not checked in these runs: clock tree, routing, extraction, scan stitching
and the fast corner.
