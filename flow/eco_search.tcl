# HOLD ECO SEARCH
# Sourced in a session of its own by eco_swap.tcl. It writes the swaps, one
# instance and its new master a line, to 6_eco_swaps.txt.
source [file join [file dirname [info script]] corner_report.tcl]
set hold_margin $::env(IDD_ECO_HOLD_MARGIN)

source [file join [file dirname [info script]] extracted_session.tcl]
load_routed 6_1_fill.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco.spef
write_spef $spef
constrain_extracted $spef
corner_report $::env(REPORTS_DIR)/6_eco_before.rpt

# In these rounds flops and clock gates keep their flavor. An RVT flop needs
# more hold time at its own inputs, so swapping the launching flop of a scan
# path moved the miss to the next flop of the chain and made hold worse (run
# cts-3, search alone).
proc rvt_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match *_ASAP7_75t_L $name] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [regsub {_L$} $name _R]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    return ""
  }
  return [$twin getName]
}

# A swap slows every path through the cell, so a cell is taken only while its
# worst setup path keeps this much slack. An LVT to RVT swap adds 10 to 15 ps to
# a stage at SS.
set setup_guard 30.0
proc setup_slack_through {pin} {
  set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Each round takes every endpoint below the margin and swaps one cell on its
# data path: the first LVT buffer or inverter, or else the first other LVT
# logic cell. A cell on several such paths is swapped once. A scan path from
# one flop straight to the next has no cell to swap and stays in the list of
# endpoints left below the margin.
set block [ord::get_db_block]
set swapped {}
set guarded [dict create]
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_margin - 0.001}]]
  if {[llength $paths] == 0} {
    break
  }
  # A later timing query frees these paths, so their cells are read first.
  set path_cells {}
  foreach path $paths {
    set buffers {}
    set others {}
    foreach point [lrange [get_property $path points] 0 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [$pin instance]
      set inst [sta::sta_to_db_inst $cell]
      if {[rvt_twin $inst] eq ""} {
        continue
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend buffers [list $inst $cell $pin]
      } else {
        lappend others [list $inst $cell $pin]
      }
    }
    lappend path_cells [concat $buffers $others]
  }
  set endpoint_count [llength $paths]

  set changed 0
  foreach candidates $path_cells {
    foreach candidate $candidates {
      lassign $candidate inst cell pin
      set name [$inst getName]
      if {[dict exists $guarded $name] || [lsearch -exact $swapped $name] >= 0} {
        continue
      }
      if {[setup_slack_through $pin] < $setup_guard} {
        dict set guarded $name 1
        continue
      }
      replace_cell $cell [rvt_twin $inst]
      lappend swapped $name
      incr changed
      break
    }
  }
  utl::info FLW 972 [format "round %d: %d endpoints below %.0f ps, %d cells swapped, hold WNS %.1f ps" \
    $round $endpoint_count $hold_margin $changed [sta::worst_slack -min]]
  if {$changed == 0} {
    break
  }
}

# LAUNCHING FLOPS
# Some links run from a flop through cells that are RVT already, so the rounds
# above find nothing to swap on them. An RVT launching flop is slower from its
# clock, but it needs more hold time at its own inputs and can move the miss one
# flop back (run cts-3), so each such swap is timed and kept only if fewer
# endpoints stay below the margin and hold WNS does not fall.
proc endpoints_below_margin {} {
  return [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max [expr {$::hold_margin - 0.001}]]
}

set launches {}
foreach path [endpoints_below_margin] {
  set start [get_property $path startpoint]
  if {[$start is_top_level_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [$start instance]]
  set name [[$inst getMaster] getName]
  if {[regexp {^SDF.*_ASAP7_75t_L$} $name] && [lsearch -exact $launches [$inst getName]] < 0} {
    lappend launches [$inst getName]
  }
}
foreach name $launches {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set twin [[ord::get_db] findMaster [regsub {_L$} [$master getName] _R]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    continue
  }
  set cell [sta::find_instance $name]
  set count_before [llength [endpoints_below_margin]]
  set wns_before [sta::worst_slack -min]
  replace_cell $cell [$twin getName]
  set count_after [llength [endpoints_below_margin]]
  set wns_after [sta::worst_slack -min]
  set output [sta::find_pin $name/QN]
  if {$count_after < $count_before && $wns_after >= $wns_before && [setup_slack_through $output] >= $setup_guard} {
    lappend swapped $name
    utl::info FLW 976 [format "launching flop %s to %s: %d endpoints below the margin, was %d" \
      $name [$twin getName] $count_after $count_before]
  } else {
    replace_cell $cell [$master getName]
  }
}
corner_report $::env(REPORTS_DIR)/6_eco_after.rpt

# ENDPOINTS LEFT BELOW THE MARGIN
set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
  -slack_max [expr {$hold_margin - 0.001}]]
set unmet [open $::env(REPORTS_DIR)/6_eco_unmet.rpt w]
puts $unmet [format "%d endpoints below the %.0f ps hold margin after the ECO" [llength $paths] $hold_margin]
foreach path $paths {
  set points [get_property $path points]
  set cells [lmap point [lrange $points 0 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    [[sta::sta_to_db_inst [$pin instance]] getMaster] getName
  }]
  puts $unmet [format "%8.1f ps  %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [join $cells " "]]
}
close $unmet
utl::info FLW 974 "[llength $paths] endpoints left below the hold margin, listed in 6_eco_unmet.rpt"

set out [open $::env(RESULTS_DIR)/6_eco_swaps.txt w]
foreach name $swapped {
  puts $out "$name [[[$block findInst $name] getMaster] getName]"
}
close $out
