set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}

# MACROS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 6} {
  lappend failures "[llength $srams] SRAMs found, 6 expected"
}

set site_width [[lindex [$block getRows] 0] getSpacing]
foreach sram $srams {
  set name [$sram getName]
  set box [$sram getBBox]
  if {[$sram getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend failures "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  # Lowered by less than one M4 track so that its pins sit on the tracks.
  if {[$core yMax] - [$box yMax] < 0 || [$core yMax] - [$box yMax] >= round(0.048 * $dbu)} {
    lappend failures "$name is not flush with the north core edge"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend failures "$name is off the site grid"
  }
  set orientation [expr {[regexp {^u_(sample_ram[02]|extrinsic_ram0)} $name] ? "MY" : "R0"}]
  if {[$sram getOrient] ne $orientation} {
    lappend failures "$name is [$sram getOrient], $orientation expected"
  }
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other ne $sram && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# ROWS AND TAPS
set halo [expr {round(2.0 * $dbu)}]
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set reach [expr {round(30.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach sram $srams {
    if {[$box xMin] < [[$sram getBBox] xMax] + $halo && [$box xMax] > [[$sram getBBox] xMin] - $halo &&
        [$box yMin] < [[$sram getBBox] yMax] + $halo && [$box yMax] > [[$sram getBBox] yMin] - $halo} {
      lappend failures "row [$row getName] enters the halo of [$sram getName]"
    }
  }
  set row_taps {}
  foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      lappend row_taps $x
    }
  }
  set row_taps [lsort -integer $row_taps]
  if {[llength $row_taps] == 0} {
    lappend failures "row [$row getName] has no tap"
    continue
  }
  set previous [expr {[$box xMin] - $reach}]
  foreach x [concat $row_taps [expr {[$box xMax] + $reach}]] {
    if {$x - $previous > 2 * $reach} {
      lappend failures "row [$row getName] has a gap of [expr {($x - $previous) / $dbu}] um between taps"
    }
    set previous $x
  }
}

# SUPPLIES
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend failures "supply net $net_name is missing"
    continue
  }
  set on_m9 0
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        if {[[$pin_box getTechLayer] getName] eq "M9"} {
          set on_m9 1
        }
      }
    }
  }
  if {!$on_m9} {
    lappend failures "supply net $net_name has no pin on M9"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}

# SRAM SUPPLY VIAS
foreach sram $srams {
  set box [$sram getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          if {[[$via getBottomLayer] getName] eq "M4"} {
            incr vias
          }
        }
      }
    }
    if {$vias == 0} {
      lappend failures "[$sram getName] has no via on its $net_name rails"
    }
  }
}

# GRID CONNECTIVITY
# The platform gives M8 and M9 no resistance, which stops the grid checker, so
# they get the extraction rules' values. Cells are not placed yet, so only the
# grid and the fixed instances are checked.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} connected] || !$connected} {
    lappend failures "supply net $net_name fails check_power_grid"
  }
}

# CONSTRAINTS
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [utl::teeStringEnd]
if {[regexp -line {^Warning:.*$} $setup_report line]} {
  lappend failures "check_setup: $line"
}

# EXCEPTIONS IN USE
foreach {from to} {clk pclk pclk clk} {
  if {[llength [find_timing_paths -from [get_clocks $from] -to [get_clocks $to]]] == 0} {
    lappend failures "no crossing from $from to $to is left for its exception"
  }
}
foreach port {rst_n presetn} {
  if {[llength [find_timing_paths -from [get_ports $port]]] == 0} {
    lappend failures "no path from $port is left for its exception"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    utl::warn FLW 931 $failure
  }
  utl::error FLW 932 "[llength $failures] floorplan checks failed"
}
utl::info FLW 933 "floorplan checks passed"
