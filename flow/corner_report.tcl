proc corner_report {path} {
  set report [open $path w]
  foreach corner $::env(CORNERS) {
    puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }

  # Fill, decap and taps are left out of the cell count.
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts $report [format "%d cells, %.0f um2 of cells, SLVT %.1f%%" \
    $cells [expr {$area / $dbu / $dbu}] [expr {100.0 * $slvt / $cells}]]
  close $report

  report_clock_skew >> $path
  puts [exec cat $path]
}
