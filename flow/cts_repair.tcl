set block [ord::get_db_block]

# SRAM CLOCK GATES
# The SRAM gates of one region hang on a buffer of their own. It sits beside
# the driver of the net above the register leaves and shares that driver's
# input, so that the buffer and the gate take the place of that driver and a
# leaf buffer. Hung on a leaf, an ICGx1
# with the 26 fF SRAM clock pin clocked the SRAMs 135 ps after their registers,
# and hold repair put about 14 buffers in front of every SRAM input. Hung
# straight on the net above the leaves, the four sample SRAM gates and their
# wires delayed the ten leaves of that net by 30 to 50 ps, among them the
# sample port's registers, which set the port skew.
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
set groups [dict create]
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
  dict lappend groups [lindex $best 0] $gate
}

# One BUFx24 a group, beside the tap's own driver, so that the net above it
# gains one input pin and no wire.
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set index 0
dict for {tap gates} $groups {
  set tap_driver [[$tap getFirstOutput] getInst]
  set upper [[$tap_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  lassign [$tap_driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach gate $gates {
    [$gate findITerm CLK] connect $net
  }
  utl::info FLW 963 "[llength $gates] SRAM clock gates ([$gate_master getName]) on sram_clkbuf_$index, driven from [$upper getName] beside [$tap_driver getName]"
  incr index
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the flow constraints are read again over the propagated clocks.
set ::clock_tree_built 1
source [file join [file dirname [info script]] idd_slice_flow.sdc]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
source [file join [file dirname [info script]] port_skew.tcl]

# SCAN CHAINS ALONG THE TREE
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_restitch.tcl]
source [file join [file dirname [info script]] link_margin.tcl]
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
