set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, about 9,500 pins. Placement's
# repair buffers it by capacitance alone, and one of its nets left the slew
# limit at SS once extracted (run release-1). The net is rebuilt here as a
# tree by location: leaf buffers over compact clusters of pins, two upper
# levels, and a root buffer beside the west pin.
set port [$block findBTerm scan_en]
set port_net [$port getNet]

# PINS BEHIND THE OLD BUFFERS
set sinks {}
set old_buffers {}
set old_nets {}
set pending [list $port_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend old_buffers $inst
      set output [[$inst findITerm Y] getNet]
      lappend old_nets $output
      lappend pending $output
    } elseif {[regexp {^(INV|CKINV|HB)} $master]} {
      utl::error FLW 980 "scan_en passes $master [$inst getName], which the tree does not rebuild"
    } else {
      lappend sinks $iterm
    }
  }
}
if {[llength $sinks] < 1000} {
  utl::error FLW 981 "scan_en reaches only [llength $sinks] pins"
}

foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
utl::info FLW 982 "scan_en: [llength $sinks] pins, [llength $old_buffers] repair buffers removed"

# CLUSTERS
# The pins are cut into as many clusters as the fanout needs, each cut at the
# share of pins that its side takes, along the longer side of the group. That
# keeps every cluster compact and of even size.
proc split_by_location {points parts} {
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set first_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_parts / $parts)}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_by_location [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $iterm $x $y]
}

# One buffer drives each cluster from the cluster's centre of pins.
proc drive_clusters {points fanout master_name level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set drivers {}
  set index 0
  set parts [expr {([llength $points] + $fanout - 1) / $fanout}]
  foreach cluster [split_by_location $points $parts] {
    set name "scan_en_tree_l${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType SIGNAL
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach point $cluster {
      lassign $point iterm x y
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $cluster]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    lappend drivers [pin_location [$buffer findITerm A]]
    incr index
  }
  utl::info FLW 983 "scan_en level $level: [llength $drivers] x $master_name, at most $fanout loads each"
  return $drivers
}

# LEVELS
# SE pins take 1.05 fF each at SS, so a leaf of 32 pins and its wire come to
# about 50 fF. The upper levels drive at most 12 buffers each.
set points [lmap iterm $sinks {pin_location $iterm}]
set points [drive_clusters $points 32 BUFx6f_ASAP7_75t_L 1]
set level 2
while {[llength $points] > 4} {
  set points [drive_clusters $points 12 BUFx12f_ASAP7_75t_L $level]
  incr level
}

# ROOT
# The root sits on the west edge beside the pin, as the port's buffer.
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] scan_en_tree_root]
set root_net [odb::dbNet_create $block scan_en_tree_root_out]
$root_net setSigType SIGNAL
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
foreach point $points {
  [lindex $point 0] connect $root_net
}
lassign [$port getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
$root setLocation [expr {[$core xMin] + 2 * $dbu}] $pin_y
$root setPlacementStatus PLACED
utl::info FLW 984 "scan_en root drives [llength $points] buffers, $level buffer levels in all"
