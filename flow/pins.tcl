set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# PIN ORDER
set south [concat [bus smp_data 32] smp_first smp_last smp_valid smp_ready \
  clk rst_n dec_valid dec_ready dec_first dec_last \
  [bus dec_data 32] [bus dec_parity_errors 9]]
set west [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] \
  [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr apb_irq \
  scan_en [bus scan_in 8] [bus scan_out 8]]

# Both lists together must name every port exactly once.
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
if {[lsort $ports] ne [lsort [concat $south $west]]} {
  utl::error FLW 920 "the pin lists and the ports of $::env(DESIGN_NAME) differ"
}

# SOUTH EDGE, M5, WEST TO EAST
# Positions count from the die's west edge, so that every slice in the row
# presents the same pins to the spine. Offset and pitch are whole M5 tracks.
set south_offset 16.044
set south_pitch 2.016
foreach pin $south {
  set x [expr {$south_offset + [lsearch -exact $south $pin] * $south_pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size {0.024 0.240} \
    -force_to_die_boundary
}

# WEST EDGE, M4, NORTH TO SOUTH
# The SRAM band hangs from the north core edge. The first pin sits 6 um below
# it, on an M4 track (0.012 + 0.048 n).
set sram [[ord::get_db] findMaster fakeram_256x64]
set sram_bottom [expr {[[$block getCoreArea] yMax] - [$sram getHeight]}]
set west_pitch 0.720
set west_first [expr {double($sram_bottom) / $dbu - 6.0}]
set west_first [expr {0.012 + floor(($west_first - 0.012) / 0.048) * 0.048}]
foreach pin $west {
  set y [expr {$west_first - [lsearch -exact $west $pin] * $west_pitch}]
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} \
    -force_to_die_boundary
}
