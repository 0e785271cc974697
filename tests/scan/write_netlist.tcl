read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# BROKEN LINK FOR THE SELF-TEST
# The chain file keeps instance names without escapes, so they are compared
# that way here.
proc find_flop {block name} {
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  utl::error FLW 975 "flop $name of the chain file is not in the database"
}

if {[info exists ::env(SCAN_BREAK_FLOP)]} {
  set flop [find_flop $block $::env(SCAN_BREAK_FLOP)]
  set source [find_flop $block $::env(SCAN_BREAK_SOURCE)]
  set source_net [[$source findITerm QN] getNet]
  if {$source_net eq "NULL"} {
    utl::error FLW 976 "[$source getName] drives no net from QN"
  }
  set scan_input [$flop findITerm SI]
  puts "selftest: SI of [$flop getName] moved from [[$scan_input getNet] getName] to [$source_net getName]"
  $scan_input disconnect
  $scan_input connect $source_net
}

write_verilog $::env(SCAN_NETLIST)
