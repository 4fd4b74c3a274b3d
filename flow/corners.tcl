# Kit views with the slow and the fast corner in one session
#
# Hold repair and the repairs after routing load both corners, so that a hold
# buffer is never bought with slow-corner setup. With both loaded the divided
# egress clock takes the slow latency up to its divider at the fast corner too,
# which costs a few needless hold buffers on the egress registers only.
proc flow_read_corners {} {
  global tech_lef cell_lef pad_lef bondpad_lef kit macros
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $pad_lef
  read_lef $bondpad_lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}
