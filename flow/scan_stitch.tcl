set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clk_chains 7

# CLOCK DOMAINS
# A flop belongs to the port that its clock comes from, through buffers,
# inverters and clock gates.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains [dict create clk {} pclk {}]
set port_of_net [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $port_of_net $clock_net]} {
    dict set port_of_net $clock_net [clock_port $clock_net]
  }
  set port [dict get $port_of_net $clock_net]
  if {![dict exists $domains $port]} {
    utl::error FLW 950 "[$inst getName] is clocked from '$port', not from clk or pclk"
  }
  dict lappend domains $port $inst
  incr flop_count
}

# The RTL ties every scan_out low, so any other driver means stitched chains.
for {set index 0} {$index < 8} {incr index} {
  foreach iterm [[[$block findBTerm scan_out\[$index\]] getNet] getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 951 "scan_out\[$index\] is driven by [[$iterm getInst] getName], so the chains exist already"
    }
  }
}

# SYNCHRONIZERS
# A first stage is followed in its chain by its own second stage, so that it
# still feeds one flop only and no chain ends on it.
proc next_stage {flop} {
  foreach load [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
      return $inst
    }
    if {[regexp {^(BUF|INV)} $master] && [[$load getMTerm] getName] eq "A"} {
      foreach second [[[$inst findITerm Y] getNet] getITerms] {
        if {[string match SDFH* [[[$second getInst] getMaster] getName]] &&
            [[$second getMTerm] getName] eq "D"} {
          return [$second getInst]
        }
      }
    }
  }
  return "NULL"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each unit is {x y flops}: one flop, or a synchronizer's two stages.
proc scan_units {flops} {
  set paired [dict create]
  set units {}
  foreach flop $flops {
    if {[regexp {_sync[./]meta} [$flop getName]]} {
      set second [next_stage $flop]
      if {$second eq "NULL"} {
        utl::error FLW 952 "no second stage found behind [$flop getName]"
      }
      dict set paired $second 1
      lappend units [concat [location $flop] [list [list $flop $second]]]
    }
  }
  foreach flop $flops {
    if {![dict exists $paired $flop] && ![regexp {_sync[./]meta} [$flop getName]]} {
      lappend units [concat [location $flop] [list [list $flop]]]
    }
  }
  return $units
}

proc flops_in {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# ORDER BY LOCATION
# A chain runs east through the lower half of its band and back west through
# the upper half, so both ends lie near the scan pins on the west edge. Inside
# a half it snakes up and down columns of about eight flops.
proc columns {units direction} {
  if {[llength $units] == 0} {
    return {}
  }
  set units [lsort -integer -index 0 $units]
  set west [lindex $units 0 0]
  set east [lindex $units end 0]
  set width [expr {max(1, ($east - $west) * 8 / [llength $units])}]
  set bins [dict create]
  foreach unit $units {
    dict lappend bins [expr {([lindex $unit 0] - $west) / $width}] $unit
  }
  set order [lsort -integer [dict keys $bins]]
  if {$direction eq "west"} {
    set order [lreverse $order]
  }
  set result {}
  set upward 1
  foreach column $order {
    set sorted [lsort -integer -index 1 [dict get $bins $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend result {*}$sorted
    set upward [expr {!$upward}]
  }
  return $result
}

proc chain_order {units} {
  set units [lsort -integer -index 1 $units]
  set half [expr {[llength $units] / 2}]
  set order [concat [columns [lrange $units 0 [expr {$half - 1}]] east] \
                    [columns [lrange $units $half end] west]]
  set flops {}
  foreach unit $order {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# BANDS
# The clk units are cut by y into bands of nearly equal flop counts, chain 0 in
# the north.
set clk_units [lsort -integer -decreasing -index 1 [scan_units [dict get $domains clk]]]
set clk_total [flops_in $clk_units]
set chains {}
set band {}
set taken 0
foreach unit $clk_units {
  lappend band $unit
  incr taken [llength [lindex $unit 2]]
  if {[llength $chains] < $clk_chains - 1 &&
      $taken >= round(([llength $chains] + 1) * double($clk_total) / $clk_chains)} {
    lappend chains [chain_order $band]
    set band {}
  }
}
lappend chains [chain_order $band]
lappend chains [chain_order [scan_units [dict get $domains pclk]]]

# STITCH
# SDFH has only QN, so SI of each flop joins QN of the one before, without an
# inverter. The shift therefore inverts at every stage, and the chain file
# states the rule for the shift test.
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]

proc pin_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each SI joins the QN net of the flop before it, and the net of the last QN
# is returned. scan_restitch.tcl uses this too.
proc link_chain {block index chain previous} {
  set position 0
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${index}_stage_$position]
      [$flop findITerm QN] connect $previous
    }
    incr position
  }
  return $previous
}

# The chain file gives every flop's chain and position, and the inversion rule.
proc write_chain_file {path chains} {
  set chain_file [open $path w]
  puts $chain_file "# chain position flop clock"
  puts $chain_file "# Flop k of a chain of N (from 0 at scan_in) stores the scan_in bit inverted k times, and its own value leaves at scan_out inverted N - k times."
  set index 0
  foreach chain $chains {
    set clock [expr {$index < [llength $chains] - 1 ? "clk" : "pclk"}]
    set position 0
    foreach flop $chain {
      puts $chain_file "$index $position [string map {\\ {}} [$flop getName]] $clock"
      incr position
    }
    incr index
  }
  close $chain_file
}

set index 0
foreach chain $chains {
  set clock [expr {$index < $clk_chains ? "clk" : "pclk"}]

  # Input buffer beside the pin
  set input_port [$block findBTerm scan_in\[$index\]]
  set input_buffer [odb::dbInst_create $block $buffer scan_in_buffer_$index]
  $input_buffer setLocation [expr {[$core xMin] + $dbu}] [pin_y $input_port]
  $input_buffer setPlacementStatus PLACED
  [$input_buffer findITerm A] connect [$input_port getNet]
  set previous [odb::dbNet_create $block scan_chain_${index}_in]
  [$input_buffer findITerm Y] connect $previous

  set previous [link_chain $block $index $chain $previous]

  # The RTL ties scan_out low until the chains exist.
  set output_port [$block findBTerm scan_out\[$index\]]
  set output_net [$output_port getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 954 "scan_out\[$index\] is driven by [$tie getName]"
    }
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set output_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$index]
  $output_buffer setLocation [expr {[$core xMin] + $dbu}] [pin_y $output_port]
  $output_buffer setPlacementStatus PLACED
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $output_net

  utl::info FLW 955 "chain $index: [llength $chain] flops in $clock"
  incr index
}
set chain_file_name $::env(RESULTS_DIR)/scan_chains.txt
write_chain_file $chain_file_name $chains

set stitched 0
foreach chain $chains {
  incr stitched [llength $chain]
}
if {$stitched != $flop_count} {
  utl::error FLW 956 "$stitched of $flop_count scan flops are on a chain"
}
global_connect
utl::info FLW 957 "$stitched flops on [llength $chains] chains, order in $chain_file_name"
