# LEF abstract of the loaded block
#
# write_abstract_lef gives the pins, with VDD and VSS on M9, but its
# -bloat_occupied_layers obstruction is the bounding box of the block's shapes
# rather than the die, covers every pin on its own layer and adds the implant
# layers. The obstruction is therefore written anew: every metal layer from M1
# to M9 covers the die except for each pin and one track pitch around it, which
# covers the layer's spacing and end-of-line rules.

# Free rectangles of {x0 y0 x1 y1} inside a box, minus keep-outs, cut into
# slabs along x (axis 0) or along y (axis 1).
proc views_free_rects {box keepouts axis} {
  lassign [expr {$axis == 0 ? {0 1 2 3} : {1 0 3 2}}] lo cross_lo hi cross_hi
  set cuts [list [lindex $box $lo] [lindex $box $hi]]
  foreach keepout $keepouts {
    lappend cuts [lindex $keepout $lo] [lindex $keepout $hi]
  }
  set cuts [lsort -integer -unique $cuts]

  set rects {}
  foreach start [lrange $cuts 0 end-1] end [lrange $cuts 1 end] {
    set blocked {}
    foreach keepout $keepouts {
      if {[lindex $keepout $lo] <= $start && [lindex $keepout $hi] >= $end} {
        lappend blocked [list [lindex $keepout $cross_lo] [lindex $keepout $cross_hi]]
      }
    }
    set position [lindex $box $cross_lo]
    foreach interval [lsort -integer -index 0 $blocked] {
      lassign $interval from to
      if {$from > $position} {
        lappend rects [list $start $position $end $from]
      }
      set position [expr {max($position, $to)}]
    }
    if {$position < [lindex $box $cross_hi]} {
      lappend rects [list $start $position $end [lindex $box $cross_hi]]
    }
  }

  # Neighbouring slabs with the same free span merge.
  set merged {}
  foreach rect [lsort -integer -index 1 [lsort -integer -index 0 $rects]] {
    set joined 0
    for {set i 0} {$i < [llength $merged]} {incr i} {
      lassign [lindex $merged $i] start from end to
      if {$end == [lindex $rect 0] && $from == [lindex $rect 1] && $to == [lindex $rect 3]} {
        lset merged $i 2 [lindex $rect 2]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend merged $rect
    }
  }

  if {$axis == 0} {
    return $merged
  }
  set swapped {}
  foreach rect $merged {
    lassign $rect y0 x0 y1 x1
    lappend swapped [list $x0 $y0 $x1 $y1]
  }
  return $swapped
}

proc views_microns {value dbu} {
  set digits [expr {int(ceil(log10($dbu)))}]
  return [regsub {\.?0+$} [format "%.${digits}f" [expr {double($value) / $dbu}]] ""]
}

proc write_views_lef {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "views: the die does not start at the origin"
  }

  # PINS FROM THE TOOL
  set raw $path.raw
  write_abstract_lef -bloat_occupied_layers $raw
  set raw_in [open $raw]
  set text [read $raw_in]
  close $raw_in
  file delete $raw

  set obs_start [string first "\n  OBS\n" $text]
  set macro_end [string first "\nEND [$block getName]\n" $text]
  if {$obs_start < 0 || $macro_end < 0} {
    error "views: write_abstract_lef gave no obstruction section"
  }
  foreach net {VDD VSS} {
    if {![regexp "\n  PIN $net\n.*?LAYER M9 ;.*?\n  END $net\n" $text]} {
      error "views: write_abstract_lef gave no M9 pin for $net"
    }
  }
  set size "SIZE [views_microns [$die xMax] $dbu] BY [views_microns [$die yMax] $dbu] ;"
  set head [regsub {SIZE [0-9.]+ BY [0-9.]+ ;} [string range $text 0 $obs_start] $size]

  # KEEP-OUTS AROUND PINS
  set keepouts {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set margin [$layer getPitch]
        dict lappend keepouts [$layer getName] [list \
          [expr {max([$box xMin] - $margin, [lindex $die_box 0])}] \
          [expr {max([$box yMin] - $margin, [lindex $die_box 1])}] \
          [expr {min([$box xMax] + $margin, [lindex $die_box 2])}] \
          [expr {min([$box yMax] + $margin, [lindex $die_box 3])}]]
      }
    }
  }

  # OBSTRUCTIONS
  set obs "  OBS\n"
  for {set number 1} {$number <= 9} {incr number} {
    set layer M$number
    if {[$tech findLayer $layer] eq "NULL"} {
      error "views: the technology has no $layer"
    }
    set blocked [expr {[dict exists $keepouts $layer] ? [dict get $keepouts $layer] : {}}]
    set rects [views_free_rects $die_box $blocked 0]
    set across [views_free_rects $die_box $blocked 1]
    if {[llength $across] < [llength $rects]} {
      set rects $across
    }
    append obs "    LAYER $layer ;\n"
    foreach rect $rects {
      append obs "      RECT [join [lmap value $rect {views_microns $value $dbu}]] ;\n"
    }
  }
  append obs "  END"

  set lef_out [open $path w]
  puts -nonewline $lef_out "$head$obs[string range $text $macro_end end]"
  close $lef_out
}
