# env: CHECK_ODB, CHECK_MODE (func or shift), FLOW_HOME, CHECK_CLOCK_TREE=1 on a
# database with its clock tree, and CHECK_SELFTEST=1 to hold scan_en at 1 on top
# of the mode's constraints, which must then fail
source flow/corner_libraries.tcl
read_corner_libraries $::env(FLOW_HOME)/platforms/asap7 SS
read_db $::env(CHECK_ODB)

set mode $::env(CHECK_MODE)
set selftest [expr {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST) eq "1"}]
if {[info exists ::env(CHECK_CLOCK_TREE)] && $::env(CHECK_CLOCK_TREE) eq "1"} {
  set ::clock_tree_built 1
}
read_sdc constraints/idd_slice_$mode.sdc
if {$selftest} {
  set_case_analysis 1 [get_ports scan_en]
}

# UNCLOCKED AND UNCONSTRAINED
utl::teeStringBegin
check_setup -verbose -no_clock -unconstrained_endpoints -no_input_delay -no_output_delay -loops
set report [utl::teeStringEnd]
set warnings [regexp -all -line -inline {^Warning:.*$} $report]

set verdict [expr {[llength $warnings] == 0}]
foreach line $warnings {
  puts "check_modes: $mode: $line"
}
puts "check_modes: $mode: [llength [all_registers]] registers, [llength $warnings] warnings"

if {$selftest} {
  if {$verdict} {
    puts "SELFTEST FAIL $mode: scan_en held at 1 left every register clocked"
    exit 1
  }
  puts "SELFTEST PASS $mode: scan_en held at 1 was caught"
  exit 0
}
if {!$verdict} {
  puts "CHECK FAIL $mode"
  exit 1
}
puts "CHECK PASS $mode"
