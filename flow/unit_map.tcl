# UNIT MAP
# Writes one line per placed instance (unit, then its box in um) for the
# placement picture.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Port registers are the flops that a smp_ or dec_ port reaches, or is reached
# from, without another flop between.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [glob $libraries/asap7sc7p5t_*_\[LR\]VT_SS_*.lib* $libraries/fakeram_256x64.lib] {
  read_liberty $library
}
set port_registers [dict create]
foreach port [get_ports {smp_* dec_*}] {
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
  } else {
    set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
  }
  foreach cell $cells {
    dict set port_registers [[sta::sta_to_db_inst $cell] getName] 1
  }
}

set units {
  u_input_buffer input_buffer
  u_bmu bmu
  u_sova sova
  u_scheduler.u_siso siso
  u_scheduler/u_siso siso
  u_scheduler scheduler
  u_apb_regs register_file
  u_prst_sync register_file
}

set out [open $::env(UNIT_MAP) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  set unit other
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set unit sram
  } elseif {[dict exists $port_registers $name]} {
    set unit port_register
  } else {
    foreach {prefix label} $units {
      if {[string first $prefix $name] == 0} {
        set unit $label
        break
      }
    }
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $unit \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
close $out
utl::info FLW 990 "[dict size $port_registers] port registers"
