# HOLD ECO
# The last hold misses are mended on the routed layout by swapping LVT buffers
# and inverters on the failing paths for their RVT twins, which are slower. The
# twins share footprint and pins, so no cell moves and no wire changes. The
# search runs in a session of its own on extracted parasitics, because
# extract_parasitics drops the router's patches, and this session still writes
# the final database.
set search [file join [file dirname [info script]] eco_search.tcl]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
exec $openroad -no_init -exit -threads $::env(NUM_CORES) $search >@ stdout 2>@ stderr

set block [ord::get_db_block]
set swaps [open $::env(RESULTS_DIR)/6_eco_swaps.txt]
set count 0
foreach line [split [read $swaps] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line] name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr count
}
close $swaps
utl::info FLW 973 "$count cells swapped to RVT"
