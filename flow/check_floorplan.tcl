set results $::env(FLOW_RESULTS)
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$results/3_place.odb"}]

# TARGETS
set utilization_target 53.0
set utilization_tolerance 1.0
set aspect_target 1.6
set halo 2.0
set min_alley 18.0
set min_alley_row 14.0
set slvt_limit 32.0
set south_offset 16.044
set south_pitch 2.016
set west_pitch 0.720

set failures 0
proc result {name ok detail} {
  global failures
  puts [format "%-6s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc std_cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {BLOCK CORE_SPACER}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

proc row_area {block} {
  set area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
  return $area
}

# UTILIZATION AT THE FLOORPLAN
# The rows are cut around every SRAM and its halo, so their area is the core
# outside SRAMs and halos. Scan flops and taps are in the netlist by now.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set utilization [expr {100.0 * [std_cell_area $floorplan_block] / [row_area $floorplan_block]}]
result utilization_floorplan \
  [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% (target %.0f%% +- %.0f)" $utilization $utilization_target $utilization_tolerance]

# THE PLACED DESIGN
read_db $placed_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set placed_utilization [expr {100.0 * [std_cell_area $block] / [row_area $block]}]
result utilization_placed 1 [format "%.1f%% after placement repair" $placed_utilization]

set aspect [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($aspect - $aspect_target) <= 0.02}] \
  [format "%.3f x %.3f um, %.3f:1 (target %.1f:1)" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect $aspect_target]

# MACROS
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" &&
      [regexp {^(u_(?:sample|extrinsic)_ram\d)[./]u_ram$} [$inst getName] -> wrapper]} {
    dict set srams $wrapper $inst
  }
}
set order {u_sample_ram0 u_sample_ram1 u_sample_ram2 u_sample_ram3 u_extrinsic_ram0 u_extrinsic_ram1}
result macro_count [expr {[lsort [dict keys $srams]] eq [lsort $order]}] \
  "[dict size $srams] SRAMs: [dict keys $srams]"

if {[dict size $srams] == 6} {
  set orientations {MY R0 MY R0 MY R0}
  set site [[lindex [$block getRows] 0] getSpacing]
  set previous ""
  foreach wrapper $order orientation $orientations {
    set inst [dict get $srams $wrapper]
    set box [$inst getBBox]
    result "orient $wrapper" [expr {[$inst getOrient] eq $orientation}] \
      "[$inst getOrient], $orientation expected"
    result "band $wrapper" \
      [expr {[$core yMax] - [$box yMax] >= 0 && [$core yMax] - [$box yMax] < round(0.048 * $dbu) &&
             ([$box xMin] - [$core xMin]) % $site == 0 &&
             [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
             [$inst getPlacementStatus] in {FIRM FIXED LOCKED}}] \
      [format "(%.3f %.3f) flush north within one M4 track, on the site grid" \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    if {$previous ne ""} {
      set gap [expr {([$box xMin] - [[[dict get $srams $previous] getBBox] xMax]) / double($dbu)}]
      if {$orientation eq "R0"} {
        # Pins face each other across an alley of logic.
        result "alley $previous" [expr {$gap >= $min_alley}] [format "%.3f um to %s" $gap $wrapper]
      } else {
        # Backs meet: either abutted or a full alley.
        result "gap $previous" [expr {$gap >= 0 && ($gap < 0.1 || $gap >= $min_alley)}] \
          [format "%.3f um to %s" $gap $wrapper]
      }
    }
    set previous $wrapper
  }

  # KEEP-OUTS
  set intruders 0
  set halo_dbu [expr {round($halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach sram [dict values $srams] {
      set keep_out [$sram getBBox]
      if {[$box xMin] < [$keep_out xMax] + $halo_dbu && [$box xMax] > [$keep_out xMin] - $halo_dbu &&
          [$box yMin] < [$keep_out yMax] + $halo_dbu && [$box yMax] > [$keep_out yMin] - $halo_dbu} {
        incr intruders
      }
    }
  }
  result keep_out [expr {$intruders == 0}] "$intruders cells inside an SRAM or its $halo um halo"

  # Rows beside the SRAMs must be wide enough to get taps.
  set short 0
  set untapped 0
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < round($min_alley_row * $dbu)} {
      incr short
    }
    set tapped 0
    if {[dict exists $taps [$box yMin]]} {
      foreach x [dict get $taps [$box yMin]] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set tapped 1
        }
      }
    }
    if {!$tapped} {
      incr untapped
    }
  }
  result row_width [expr {$short == 0}] "$short rows narrower than $min_alley_row um"
  result row_taps [expr {$untapped == 0}] "$untapped rows without a tap"
}

# PINS
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set south [concat [bus smp_data 32] smp_first smp_last smp_valid smp_ready \
  clk rst_n dec_valid dec_ready dec_first dec_last \
  [bus dec_data 32] [bus dec_parity_errors 9]]
set misplaced {}
set x [expr {round($south_offset * $dbu)}]
foreach name $south {
  lassign [pin_box $block $name] layer x0 y0 x1 y1
  if {$layer ne "M5" || $y0 != [$die yMin] || ($x0 + $x1) / 2 != $x} {
    lappend misplaced $name
  }
  incr x [expr {round($south_pitch * $dbu)}]
}
result pins_south [expr {[llength $misplaced] == 0}] \
  "[llength $south] pins on M5, west to east from $south_offset um at $south_pitch um; misplaced: $misplaced"

set west [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] \
  [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr apb_irq \
  scan_en [bus scan_in 8] [bus scan_out 8]]
set misplaced {}
lassign [pin_box $block pclk] layer x0 y0 x1 y1
set y [expr {($y0 + $y1) / 2}]
set band_bottom [$core yMax]
foreach sram [dict values $srams] {
  set band_bottom [expr {min($band_bottom, [[$sram getBBox] yMin])}]
}
foreach name $west {
  lassign [pin_box $block $name] layer x0 y0 x1 y1
  if {$layer ne "M4" || $x0 != [$die xMin] || ($y0 + $y1) / 2 != $y || $y1 > $band_bottom} {
    lappend misplaced $name
  }
  incr y [expr {-round($west_pitch * $dbu)}]
}
result pins_west [expr {[llength $misplaced] == 0}] \
  "[llength $west] pins on M4, north to south below the SRAM band at $west_pitch um; misplaced: $misplaced"

set ports [llength [$block getBTerms]]
set expected [expr {[llength $south] + [llength $west] + 2}]
result pins_all [expr {$ports == $expected}] "$ports ports, $expected expected with VDD and VSS"

# ROUTING LAYERS
set config [open $::env(FLOW_CONFIG)]
set settings [read $config]
close $config
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $settings -> min_layer
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer
result routing_layers [expr {[info exists min_layer] && [info exists max_layer] &&
                              $min_layer eq "M2" && $max_layer eq "M7"}] \
  "signals on [expr {[info exists min_layer] ? $min_layer : {?}}] to [expr {[info exists max_layer] ? $max_layer : {?}}]"
set supply_layers {}
foreach name {VDD VSS} {
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
result supply_pins [expr {[dict keys $supply_layers] eq "M9"}] "supply pins on [dict keys $supply_layers]"

# SCAN AND FLAVORS
# Placement buffers the scan_en tree, so each SE pin is traced back through buffers.
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set plain 0
set loose 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain
  }
  if {[regexp {^(SDF|ICG)} $master] && [source_net [[$inst findITerm SE] getNet]] ne $scan_enable} {
    incr loose
  }
}
result scan_flops [expr {$plain == 0}] "$plain flops or latches without scan"
result scan_enable [expr {$loose == 0}] "$loose scan flops or clock gates with SE off scan_en"
set share [expr {100.0 * $slvt / $cells}]
result slvt_share [expr {$share <= $slvt_limit}] [format "%.1f%% of %d cells (limit %.0f%%)" $share $cells $slvt_limit]

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
