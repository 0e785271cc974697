set block [ord::get_db_block]
set core [$block getCoreArea]
set origin [$core xMin]
set site_width [[lindex [$block getRows] 0] getSpacing]
set dbu [$block getDbUnitsPerMicron]

# FIND THE SRAMS
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {^(u_(?:sample|extrinsic)_ram\d)[./]u_ram$} [$inst getName] -> wrapper]} {
    utl::error FLW 901 "SRAM [$inst getName] is not one of the floorplan's wrappers"
  }
  dict set srams $wrapper $inst
}
set expected {u_sample_ram0 u_sample_ram1 u_sample_ram2 u_sample_ram3 u_extrinsic_ram0 u_extrinsic_ram1}
if {[lsort [dict keys $srams]] ne [lsort $expected]} {
  utl::error FLW 902 "expected SRAMs $expected, found [dict keys $srams]"
}

set master [[dict get $srams u_sample_ram0] getMaster]
set width [$master getWidth]
set top [expr {[$core yMax] - [$master getHeight]}]

# The SRAM pins are 24 nm squares on M4. The band is lowered by the few nm
# that put every pin centre on an M4 track, or the router finds no access.
set m4 [[ord::get_db_tech] findLayer M4]
set tracks [$block findTrackGrid $m4]
if {$tracks eq "NULL" || [$tracks getNumGridPatternsY] < 1} {
  utl::error FLW 904 "no M4 track grid to align the SRAM pins to"
}
lassign [$tracks getGridPatternY 0] track_origin track_count track_pitch
set pin_box [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getBBox]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set misalign [expr {($top + $pin_centre - $track_origin) % $track_pitch}]
set top [expr {$top - $misalign}]

# An alley of 18.36 um leaves rows of at least 14 um between the 2 um halos.
# A shorter row beside a macro gets no tap.
set alley [expr {round(18.36 * $dbu)}]

proc grid_up {x origin pitch} {
  return [expr {$origin + (($x - $origin + $pitch - 1) / $pitch) * $pitch}]
}
proc grid_down {x origin pitch} {
  return [expr {$origin + (($x - $origin) / $pitch) * $pitch}]
}

# SAMPLE PAIRS, WEST END
# Each pair faces its pins across an alley, and the two pairs meet back to back.
set x $origin
set placement [list u_sample_ram0 $x MY]
set x [grid_up [expr {$x + $width + $alley}] $origin $site_width]
lappend placement u_sample_ram1 $x R0
set x [grid_up [expr {$x + $width}] $origin $site_width]
lappend placement u_sample_ram2 $x MY
set x [grid_up [expr {$x + $width + $alley}] $origin $site_width]
lappend placement u_sample_ram3 $x R0

# EXTRINSIC PAIR, EAST END
set east [grid_down [expr {[$core xMax] - $width}] $origin $site_width]
set west [grid_down [expr {$east - $width - $alley}] $origin $site_width]
lappend placement u_extrinsic_ram0 $west MY u_extrinsic_ram1 $east R0

foreach {wrapper x orientation} $placement {
  set inst [dict get $srams $wrapper]
  $inst setOrient $orientation
  $inst setLocation $x $top
  $inst setPlacementStatus FIRM
  utl::info FLW 903 [format "%s at (%.3f, %.3f) %s" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($top) / $dbu}] $orientation]
}
