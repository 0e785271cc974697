source [file join [file dirname [info script]] scan_swap.tcl]

# OUTLINE
# The outline is sized from the netlist as it stands now, with scan flops in,
# so that standard cells and taps fill 53% of the rows. It replaces the first
# outline of ORFS, which counts the SRAMs as cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    incr srams
    set sram $master
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Taps and endcaps at a 25 um tap distance take 0.42% of the rows.
set utilization 0.53
set tap_share 0.0042
set rows_needed [expr {$cell_area / ($utilization - $tap_share)}]

# The SRAM band removes the rows beside each macro and its 2 um halo. Eight
# macro edges face logic, and the band with its halo spans whole rows.
set halo 2.0
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set band_rows [expr {ceil(($sram_height + $halo) / $row_height)}]
set band_loss [expr {($srams * $sram_width + 8 * $halo) * $band_rows * $row_height}]
set core_area [expr {$rows_needed + $band_loss}]

# The die is 1.6 times as wide as it is high, with a margin of four rows.
set aspect 1.6
set margin [expr {4 * $row_height}]
set linear [expr {2 * $margin * ($aspect + 1)}]
set constant [expr {4 * $margin * $margin - $core_area}]
set die_height [expr {($linear + sqrt($linear * $linear - 4 * $aspect * $constant)) / (2 * $aspect)}]
set core_rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
set core_sites [expr {round(($aspect * $die_height - 2 * $margin) / $site_width)}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set core [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

# The south pins span 181.4 um from the west die edge.
if {$core_width + 2 * $margin < 185.0} {
  utl::error FLW 905 [format "outline of %.2f um is narrower than the south pins" \
    [expr {$core_width + 2 * $margin}]]
}

utl::info FLW 906 [format "cells %.0f um2 / (%.2f - %.4f) = %.0f um2 of rows, + %.0f um2 of SRAM band" \
  $cell_area $utilization $tap_share $rows_needed $band_loss]
utl::info FLW 907 "core $core_rows rows x $core_sites sites, die {$die}, core {$core}"

initialize_floorplan -site $::env(PLACE_SITE) -die_area $die -core_area $core
source $::env(MAKE_TRACKS)
