set block [ord::get_db_block]

# HOLD MARGIN ON LINKS BETWEEN LEAVES
# A flop that takes D or SI straight from another flop's QN on another leaf
# has only the skew between the two leaves for hold. Global route's estimate of
# such links lost a median 2.7 ps and up to 10.3 ps at extraction (run
# release-1.0), so their capture clock pins get 8 ps more hold uncertainty than
# the constraints' 8 ps while the flow repairs hold. Sign-off reads the
# constraints alone, and the hold ECO takes the extra back off.
set link_hold_uncertainty 16

set capture_pins {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  foreach pin {D SI} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set launch [$driver getInst]
    if {[string match SDFH* [[$launch getMaster] getName]] && [[$launch findITerm CLK] getNet] ne $leaf} {
      lappend capture_pins "[$inst getName]/CLK"
      break
    }
  }
}

set pin_file [open $::env(RESULTS_DIR)/link_margin_pins.txt w]
foreach name $capture_pins {
  puts $pin_file $name
  set_clock_uncertainty -hold $link_hold_uncertainty [sta::find_pin $name]
}
close $pin_file
utl::info FLW 996 "[llength $capture_pins] flops fed straight from a flop on another leaf get $link_hold_uncertainty ps of hold uncertainty in the flow"
