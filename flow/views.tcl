# env: VIEWS_ODB, VIEWS_CORNER (slow, typical or fast), VIEWS_OUT, FLOW_HOME, and
# VIEWS_MODE=shift for the shift model alone, at slow or fast, from the corner's
# SPEF already in VIEWS_OUT
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
if {$mode ni {func shift} || ($mode eq "shift" && $corner ni {slow fast})} {
  error "views: no $mode model at the $corner corner"
}
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# LIBRARIES
# One corner a session. With both corners loaded, the fast model takes the slow
# corner's clock-to-output and would hide hold misses at the top level.
set tag [dict get {slow SS typical TT fast FF} $corner]
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $platform $tag

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# LAYOUT VIEWS
if {$mode eq "func" && $corner eq "slow"} {
  source [file join [file dirname [info script]] views_lef.tcl]
  write_views_lef $out/idd_slice.lef

  # Taps, fillers and decaps have no Liberty cell and stay out of the netlist.
  set physical {}
  set seen {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[llength [get_lib_cells -quiet */$name]]} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        error "views: $name has signal pins but no Liberty cell"
      }
    }
    lappend physical $name
  }
  write_verilog -remove_cells $physical $out/idd_slice.v
}

# PARASITICS
# The kit has one set of extraction rules, so the three corners' SPEFs agree.
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/idd_slice_$corner.spef
}

# TIMING MODEL
# Index of the brace that closes the Liberty group opened after start.
proc liberty_group_end {text start} {
  set depth 0
  for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
    set character [string index $text $end]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}" && [incr depth -1] == 0} {
      return $end
    }
  }
  error "views: a Liberty group does not close"
}

# A one-dimensional table at the given index, linear between and beyond its points.
proc liberty_table_value {index values at} {
  set points [split [string map {" " ""} $index] ,]
  set delays [split [string map {" " ""} $values] ,]
  set segment [expr {[llength $points] - 2}]
  for {set i 0} {$i < [llength $points] - 2} {incr i} {
    if {$at <= [lindex $points [expr {$i + 1}]]} {
      set segment $i
      break
    }
  }
  lassign [lrange $points $segment [expr {$segment + 1}]] point0 point1
  lassign [lrange $delays $segment [expr {$segment + 1}]] delay0 delay1
  return [expr {$delay0 + ($at - $point0) / ($point1 - $point0) * ($delay1 - $delay0)}]
}

if {$corner in {slow fast}} {
  set library [dict get {func idd_slice_ shift idd_slice_shift_} $mode]$corner
  read_spef $out/idd_slice_$corner.spef
  read_sdc $out/[dict get {func idd_slice_model.sdc shift idd_slice_shift_model.sdc} $mode]
  set_propagated_clock [all_clocks]
  write_timing_model -library_name $library -cell_name idd_slice $out/$library.lib

  # write_timing_model lists VDD and VSS as signal inputs, against the
  # abstract's supply pins, so they are made supply pins at the model's voltage.
  set lib_in [open $out/$library.lib]
  set model [read $lib_in]
  close $lib_in
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
    error "views: the timing model gives no voltage"
  }
  foreach {net type} {VDD primary_power VSS primary_ground} {
    set pin_group "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set supply "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}"
    if {[regsub $pin_group $model $supply model] != 1} {
      error "views: the timing model has no plain $net pin to make a supply pin"
    }
  }
  set voltage_map "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
  regsub {(\n  nom_voltage[^\n]*\n)} $model "\\1$voltage_map" model

  # write_timing_model takes the wire from an output's last driver to its pin
  # as a lumped capacitance, the output pin's own, and leaves out the wire's
  # resistance, which made smp_ready 8.8 ps early at SS. Each output's tables
  # are therefore offset to the flat arrival at the SDC load, without derate as
  # in the model. The SPEF is read again first, because write_timing_model
  # leaves the nets at the ports without parasitics.
  read_spef $out/idd_slice_$corner.spef
  unset_timing_derate
  foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
  }
  foreach port [all_outputs] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set name [get_full_name $port]
    set start [string first "pin(\"$name\") \{" $model]
    if {$start < 0} {
      error "views: $name is not in the timing model"
    }
    set end [liberty_group_end $model $start]
    set group [string range $model $start $end]
    if {![regexp {capacitance : ([0-9.]+);} $group -> pin_cap]} {
      error "views: $name has no capacitance in the timing model"
    }
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e15 + $pin_cap}]

    set reached 0
    foreach transition {rise fall} {
      sta::redirect_string_begin
      report_checks -${transition}_to $port -path_delay max -group_path_count 1 -digits 4
      set report [sta::redirect_string_end]
      # The latest path that a clock launches and captures, leaving out the
      # bounded crossings, whose path group is that of the exception.
      set clock ""
      foreach path [lrange [split [string map {Startpoint: \x01} $report] \x01] 1 end] {
        if {[regexp {rising edge-triggered flip-flop\s+clocked by (\S+)\)} $path -> launch]
            && [regexp "\nPath Group: $launch\n" $path]
            && [regexp {\n\s*([-0-9.]+)\s+data arrival time} $path -> time]
            && ($clock eq "" || $time > $arrival)} {
          set clock $launch
          set arrival $time
        }
      }
      if {$clock eq ""} {
        set offset($transition) 0.0
        continue
      }
      set reached 1
      set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
      set arc [string first "related_pin : \"$clock_port\";\n        timing_type : rising_edge;" $group]
      if {$arc < 0} {
        error "views: $name has no arc from $clock_port in the timing model"
      }
      set arc_end [string first "timing()" $group $arc]
      set arc_group [string range $group $arc [expr {$arc_end < 0 ? "end" : $arc_end}]]
      set table_pattern [format {cell_%s\(\w+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"} $transition]
      if {![regexp $table_pattern $arc_group -> index values]} {
        error "views: no cell_$transition table from $clock_port to $name"
      }
      set offset($transition) [expr {$arrival - [liberty_table_value $index $values $load]}]
    }

    # write_timing_model keeps the clock-to-output arcs of an output that the
    # shift constraints make false, so such an output loses its timing groups.
    if {$mode eq "shift" && !$reached} {
      while {[set timing [string first "timing() \{" $group]] >= 0} {
        set line_start [string last \n $group $timing]
        set group [string replace $group $line_start [liberty_group_end $group $timing]]
      }
      set model [string replace $model $start $end $group]
      puts "views: $name is held in the shift, no arcs"
      continue
    }

    set edited ""
    set position 0
    set pattern {cell_(rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)}
    while {[regexp -start $position -indices $pattern $group -> kind values]} {
      set transition [string range $group {*}$kind]
      set shifted {}
      foreach delay [split [string map {" " ""} [string range $group {*}$values]] ,] {
        lappend shifted [format %.5f [expr {$delay + $offset($transition)}]]
      }
      append edited [string range $group $position [expr {[lindex $values 0] - 1}]] [join $shifted ,]
      set position [expr {[lindex $values 1] + 1}]
    }
    append edited [string range $group $position end]
    set model [string replace $model $start $end $edited]
    puts [format "views: %s offset rise %.3f ps, fall %.3f ps" $name $offset(rise) $offset(fall)]
  }
  set lib_out [open $out/$library.lib w]
  puts -nonewline $lib_out $model
  close $lib_out
}
