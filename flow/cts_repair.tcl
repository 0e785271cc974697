set block [ord::get_db_block]

# SRAM CLOCK GATES
# Each gate joins the nearest net one level above the register leaves, so that
# the gate's own delay takes the place of a leaf buffer. Hung on a leaf, an
# ICGx1 with the 26 fF SRAM clock pin clocked the SRAMs 135 ps after their
# registers, and hold repair put about 14 buffers in front of every SRAM input.
proc ungated_clk {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set taps {}
set seen [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {[dict exists $seen $leaf]} {
    continue
  }
  dict set seen $leaf 1
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![ungated_clk $leaf]} {
    continue
  }
  set tap [[[$driver getInst] findITerm A] getNet]
  set tap_driver [$tap getFirstOutput]
  if {$tap_driver eq "NULL" || [dict exists $seen $tap]} {
    continue
  }
  dict set seen $tap 1
  lappend taps [list $tap {*}[[$tap_driver getInst] getLocation]]
}
if {[llength $taps] == 0} {
  utl::error FLW 962 "no buffered net of the clk tree drives register leaves"
}

set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach name $::sram_clock_gates {
  set gate [$block findInst $name]
  $gate swapMaster $gate_master
  lassign [$gate getLocation] x y
  set best ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  lassign $best net distance
  [$gate findITerm CLK] connect $net
  utl::info FLW 963 [format "%s (%s) on %s, %.1f um from its driver" $name \
    [$gate_master getName] [$net getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the flow constraints are read again over the propagated clocks.
set ::clock_tree_built 1
source [file join [file dirname [info script]] idd_slice_flow.sdc]
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# REPAIR AT BOTH CORNERS
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
source [file join [file dirname [info script]] corner_report.tcl]
corner_report $::env(REPORTS_DIR)/4_cts_repaired.rpt
report_design_area
