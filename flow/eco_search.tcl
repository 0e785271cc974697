# HOLD ECO SEARCH
# Sourced in a session of its own by eco_swap.tcl. It writes the swaps, one
# instance and its new master a line, to 6_eco_swaps.txt.
source [file join [file dirname [info script]] corner_report.tcl]
set hold_margin $::env(IDD_ECO_HOLD_MARGIN)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
corner_report $::env(REPORTS_DIR)/6_eco_before.rpt

proc rvt_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(BUF|INV|HB)[^_]*_ASAP7_75t_L$} $name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [regsub {_L$} $name _R]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    return ""
  }
  return [$twin getName]
}

# Each round takes every endpoint below the margin and swaps the first LVT
# buffer or inverter on its data path. A cell on several such paths is swapped
# once.
set block [ord::get_db_block]
set swapped {}
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_margin - 0.001}]]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [lrange [get_property $path points] 1 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [$pin instance]]]
      set twin [rvt_twin $inst]
      if {$twin eq ""} {
        continue
      }
      replace_cell [get_cells [$inst getName]] $twin
      lappend swapped [$inst getName]
      incr changed
      break
    }
  }
  utl::info FLW 972 [format "round %d: %d endpoints below %.0f ps, %d cells swapped, hold WNS %.1f ps" \
    $round [llength $paths] $hold_margin $changed [sta::worst_slack -min]]
  if {$changed == 0} {
    break
  }
}
corner_report $::env(REPORTS_DIR)/6_eco_after.rpt

set out [open $::env(RESULTS_DIR)/6_eco_swaps.txt w]
foreach name $swapped {
  puts $out "$name [[[$block findInst $name] getMaster] getName]"
}
close $out
