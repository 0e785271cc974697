set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavor]} {
    utl::error FLW 910 "[$inst getName] is a [$master getName], which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  # SI takes the flop's own D until the chains are stitched, so the flop
  # captures the same data whatever scan_en is.
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SI] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan_flop findITerm QN] connect $output
  }
  incr swapped
}

utl::info FLW 911 "$swapped flops swapped to SDFH"
