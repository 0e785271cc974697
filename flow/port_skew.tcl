# PORT REGISTER ARRIVALS
# Registers on clk port paths must be clocked within 5% of the period of their
# mean. The tree clocks the scan chains' ends in the BMU, beside the west pins,
# about 35 ps before that mean and the sample registers in the north-west alley
# about 20 ps after it (run cts-2). Each leaf net that drives port registers
# more than 15 ps early gets one buffer in front of them, which moves their
# clock by about its own delay and leaves every other sink where it was.
proc clk_port_registers {} {
  array set pins {}
  foreach port [get_ports {smp_* dec_* scan_in* scan_out*}] {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      set side endpoint
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 \
        -endpoint_path_count 100000]
      set side startpoint
    }
    foreach path $paths {
      set pin [get_property $path $side]
      if {[$pin is_top_level_port]} {
        continue
      }
      set clock [get_property $path [expr {$side eq "endpoint" ? "endpoint_clock" : "startpoint_clock"}]]
      if {[get_full_name $clock] ne "clk"} {
        continue
      }
      # Clock gates on port paths are timed by their gating checks, not as
      # port registers.
      if {[string match ICG* [get_property [$pin instance] ref_name]]} {
        continue
      }
      set clock_pin [get_pins -of_objects [$pin instance] -filter "direction == input && is_clock == 1"]
      set pins([get_full_name $clock_pin]) $clock_pin
    }
  }
  return [lmap name [lsort [array names pins]] {set pins($name)}]
}

proc port_register_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + [lindex $arrival 1]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set times [lmap arrival $arrivals {lindex $arrival 1}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $arrivals]
}

set port_clock_pins [clk_port_registers]
lassign [port_register_arrivals $port_clock_pins] mean earliest latest arrivals
utl::info FLW 966 [format "%d clk port registers: mean arrival %.1f ps, from %+.1f to %+.1f ps" \
  [llength $port_clock_pins] $mean [expr {$earliest - $mean}] [expr {$latest - $mean}]]

set early_groups [dict create]
foreach arrival $arrivals {
  lassign $arrival pin time
  if {$time < $mean - 15.0} {
    dict lappend early_groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
}

set index 0
dict for {net pins} $early_groups {
  if {[llength $pins] > 1} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net] -load_pins $pins \
      -buffer_name port_skew_buf_$index -net_name port_skew_clk_$index
  } else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
      -buffer_name port_skew_buf_$index -net_name port_skew_clk_$index
  }
  incr index
}
estimate_parasitics -placement

lassign [port_register_arrivals $port_clock_pins] mean earliest latest arrivals
utl::info FLW 967 [format "%d leaf groups delayed: mean arrival %.1f ps, from %+.1f to %+.1f ps" \
  $index $mean [expr {$earliest - $mean}] [expr {$latest - $mean}]]
