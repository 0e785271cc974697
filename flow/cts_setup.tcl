set block [ord::get_db_block]

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, as on the lowest layers.
# The tree is sized for wires on M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# The tree builder would give the SRAMs a macro tree of their own and clock them
# ahead of the registers. Their gates leave the clock net here and are hung on
# the register tree once it is built.
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 960 "[$inst getName] is not clocked through a clock gate"
  }
  set gate [$driver getInst]
  lappend ::sram_clock_gates [$gate getName]
  [$gate findITerm CLK] disconnect
}
utl::info FLW 961 "[llength $::sram_clock_gates] SRAM clock gates taken off the clock for the tree"
