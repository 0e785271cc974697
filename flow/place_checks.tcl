set block [ord::get_db_block]
set failures {}

# LEGALITY
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend failures "[$inst getName] is not placed"
  }
}

# CONSTRAINTS
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [utl::teeStringEnd]
if {[regexp -line {^Warning:.*$} $setup_report line]} {
  lappend failures "check_setup: $line"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    utl::warn FLW 941 $failure
  }
  utl::error FLW 942 "[llength $failures] placement checks failed"
}

# PLACED TIMING
# Slow corner, ideal clocks, scan flops and clock gates in, derates and
# uncertainty from the constraints. Each path is charged to the RTL units of
# its two ends, taken from the instance names.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_scheduler)[./](u_siso)[./]} $name -> parent child]} {
    return "$parent/$child"
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return "top"
}

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
foreach clock {clk pclk} {
  # Each search frees the paths of the one before, so every path is read
  # before the next search.
  set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0}]

  set tns 0.0
  set failing 0
  set by_unit [dict create]
  foreach path [find_timing_paths -path_group $clock -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
    dict incr by_unit "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  }
  puts $report [format "%s setup WNS %.1f ps TNS %.1f ps, %d failing endpoints" \
    $clock $wns $tns $failing]
  foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
    puts $report [format "  %-40s %d" $pair $count]
  }
  utl::metric_float "placeopt__timing__setup__ws__clock:$clock" $wns
  utl::metric_float "placeopt__timing__setup__tns__clock:$clock" $tns
}
set hold [find_timing_paths -path_delay min -group_path_count 1]
puts $report [format "hold WNS %.1f ps (ideal clocks)" [get_property [lindex $hold 0] slack]]
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/3_place_worst.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  >> $::env(REPORTS_DIR)/3_place_worst.rpt
puts [exec cat $::env(REPORTS_DIR)/3_place_timing.rpt]
