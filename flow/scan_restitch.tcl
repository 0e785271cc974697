set block [ord::get_db_block]

# Chains are stitched again once the tree exists. Ordered by location alone,
# consecutive flops sat on different leaves, and the short link between them
# had only the skew between those leaves for hold. After global route, 129 such
# links fell below the hold margin at extraction (run release-1.0).

# CHAINS AS STITCHED
proc chain_flops {block index} {
  set flops {}
  set net [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

proc link_length {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc scan_wirelength {block chains} {
  set total 0
  set index 0
  foreach chain $chains {
    set cells [concat [$block findInst scan_in_buffer_$index] $chain [$block findInst scan_out_buffer_$index]]
    foreach a [lrange $cells 0 end-1] b [lrange $cells 1 end] {
      incr total [link_length $a $b]
    }
    incr index
  }
  return [expr {double($total) / [$block getDbUnitsPerMicron]}]
}

set old_chains {}
for {set index 0} {$index < 8} {incr index} {
  lappend old_chains [chain_flops $block $index]
}
set old_length [scan_wirelength $block $old_chains]

# Hold repair has not run yet, so every SI hangs straight on a QN.
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
set chained [llength [concat {*}$old_chains]]
if {$chained != $flop_count} {
  utl::error FLW 995 "the chains reach $chained of $flop_count scan flops"
}

# CLOCK TREE
# Each flop hangs on its leaf net, and each clock net on the net that drives
# its buffer, inverter or gate. A leaf's arrival is its flops' mean early
# arrival at the clock pin.
set ::scan_parent [dict create]
set ::scan_children [dict create]
set ::scan_leaf_flops [dict create]
set ::scan_leaf_arrival [dict create]
foreach chain $old_chains {
  foreach flop $chain {
    set leaf [[$flop findITerm CLK] getNet]
    dict lappend ::scan_leaf_flops $leaf $flop
    set net $leaf
    while {![dict exists $::scan_parent $net]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        dict set ::scan_parent $net ""
        break
      }
      set cell [$driver getInst]
      set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
      set upper [[$cell findITerm $input] getNet]
      dict set ::scan_parent $net $upper
      dict lappend ::scan_children $upper $net
      set net $upper
    }
  }
}
dict for {leaf flops} $::scan_leaf_flops {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [get_property [sta::find_pin "[$flop getName]/CLK"] arrival_min_rise]}]
  }
  dict set ::scan_leaf_arrival $leaf [expr {$sum / [llength $flops]}]
}

# ORDER ALONG THE TREE
# The leaves are taken depth first, so that consecutive flops share a leaf or
# a nearby branch. At every branch the subtree with the latest leaf comes
# first, so a link between two subtrees tends to run from a later clock to an
# earlier one, where the skew adds to hold.
proc tree_order {net} {
  set items {}
  if {[dict exists $::scan_children $net]} {
    foreach child [dict get $::scan_children $net] {
      set leaves [tree_order $child]
      if {[llength $leaves] > 0} {
        lappend items $leaves
      }
    }
  }
  if {[dict exists $::scan_leaf_flops $net]} {
    lappend items [list $net]
  }
  set keyed {}
  foreach leaves $items {
    set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {dict get $::scan_leaf_arrival $leaf}]]
    lappend keyed [list $latest $leaves]
  }
  set order {}
  foreach item [lsort -real -decreasing -index 0 $keyed] {
    lappend order {*}[lindex $item 1]
  }
  return $order
}

# Inside a leaf the flops follow their nearest neighbour, starting from the
# flop nearest the end of the chain so far. A synchronizer's second stage
# follows its first, so that the first stage still feeds one flop only.
# next_stage comes from scan_stitch.tcl, sourced earlier in this session.
set ::scan_pairs [dict create]
set ::scan_seconds [dict create]
foreach chain $old_chains {
  foreach flop $chain {
    if {[regexp {_sync[./]meta} [$flop getName]]} {
      set second [next_stage $flop]
      if {$second eq "NULL"} {
        utl::error FLW 991 "no second stage found behind [$flop getName]"
      }
      dict set ::scan_pairs $flop $second
      dict set ::scan_seconds $second 1
    }
  }
}

proc leaf_sequence {flops last} {
  set left {}
  foreach flop $flops {
    if {![dict exists $::scan_seconds $flop]} {
      lappend left $flop
    }
  }
  set order {}
  while {[llength $left] > 0} {
    set best 0
    if {$last ne ""} {
      set best_length ""
      for {set i 0} {$i < [llength $left]} {incr i} {
        set length [link_length $last [lindex $left $i]]
        if {$best_length eq "" || $length < $best_length} {
          set best $i
          set best_length $length
        }
      }
    }
    set last [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $last
    if {[dict exists $::scan_pairs $last]} {
      set last [dict get $::scan_pairs $last]
      lappend order $last
    }
  }
  return $order
}

# CHAINS
# Every chain keeps its flops, so its clock and length stay, and its first and
# last flop, which sit beside the scan pins on leaves that the port skew repair
# has seen. The flops between them follow the tree.
set tree_leaves [concat [tree_order [[$block findBTerm clk] getNet]] [tree_order [[$block findBTerm pclk] getNet]]]
set new_chains {}
foreach chain $old_chains {
  set head [lrange $chain 0 0]
  if {[dict exists $::scan_pairs [lindex $head 0]]} {
    set head [lrange $chain 0 1]
  }
  set tail [lrange $chain end end]
  if {[dict exists $::scan_seconds [lindex $tail 0]]} {
    set tail [lrange $chain end-1 end]
  }
  set fixed [dict create]
  foreach flop [concat $head $tail] {
    dict set fixed $flop 1
  }
  set chain_leaves [dict create]
  foreach flop $chain {
    if {![dict exists $fixed $flop]} {
      dict lappend chain_leaves [[$flop findITerm CLK] getNet] $flop
    }
  }
  # A second stage on another leaf than its first goes with the first.
  dict for {first second} $::scan_pairs {
    if {[dict exists $fixed $first] || [lsearch -exact $chain $first] < 0} {
      continue
    }
    set second_leaf [[$second findITerm CLK] getNet]
    set first_leaf [[$first findITerm CLK] getNet]
    if {$second_leaf ne $first_leaf} {
      dict set chain_leaves $second_leaf [lsearch -all -inline -not -exact [dict get $chain_leaves $second_leaf] $second]
      dict lappend chain_leaves $first_leaf $second
    }
  }
  set order $head
  set last [lindex $head end]
  foreach leaf $tree_leaves {
    if {![dict exists $chain_leaves $leaf] || [llength [dict get $chain_leaves $leaf]] == 0} {
      continue
    }
    set flops [leaf_sequence [dict get $chain_leaves $leaf] $last]
    lappend order {*}$flops
    set last [lindex $flops end]
  }
  lappend order {*}$tail
  if {[llength $order] != [llength $chain] || [llength [lsort -unique $order]] != [llength $chain]} {
    utl::error FLW 992 "chain [llength $new_chains] holds [llength $chain] flops, its new order [llength $order]"
  }
  lappend new_chains $order
}

# STITCH AGAIN
# A QN that drove only the old next flop keeps its net, which now reaches the
# new next flop. link_chain comes from scan_stitch.tcl.
set index 0
foreach chain $new_chains {
  set previous [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
  set previous [link_chain $block $index $chain $previous]
  set output_input [[$block findInst scan_out_buffer_$index] findITerm A]
  $output_input disconnect
  $output_input connect $previous
  incr index
}

# A QN net left without loads belonged to a chain end that moved inside a chain.
foreach chain $new_chains {
  foreach flop $chain {
    set net [[$flop findITerm QN] getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      utl::error FLW 993 "[$net getName] drives nothing after the new stitch"
    }
  }
}

# CHAIN FILE
write_chain_file $::env(RESULTS_DIR)/scan_chains.txt $new_chains

# LINKS BETWEEN LEAVES
proc leaf_links {chains} {
  set crossing 0
  foreach chain $chains {
    foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
      if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
        incr crossing
      }
    }
  }
  return $crossing
}

set new_length [scan_wirelength $block $new_chains]
utl::info FLW 994 [format "chains follow the clock tree: %s flops, %d links between leaves (were %d), scan wirelength %.0f um (was %.0f um)" \
  [join [lmap chain $new_chains {llength $chain}] " "] [leaf_links $new_chains] [leaf_links $old_chains] $new_length $old_length]
