# env: VIEWS_ODB, VIEWS_SPEF, VIEWS_CORNER (slow or fast), VIEWS_OUT, FLOW_HOME
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# LIBRARIES
# One corner a session. With both corners loaded, the fast model takes the slow
# corner's clock-to-output and would hide hold misses at the top level.
set tag [dict get {slow SS fast FF} $corner]
set libs [glob $nldm/asap7sc7p5t_*_LVT_${tag}_nldm_*.lib* $nldm/asap7sc7p5t_*_SLVT_${tag}_nldm_*.lib* \
  $nldm/asap7sc7p5t_*_RVT_${tag}_nldm_*.lib*]
foreach lib [lsort $libs] {
  read_liberty $lib
}
read_liberty $nldm/fakeram_256x64.lib

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# write_timing_model adds the port's driving cell to every arc, so the model is
# written from a copy of the functional constraints without set_driving_cell.
set sdc_in [open constraints/idd_slice_func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy $out/idd_slice_views.sdc
set sdc_out [open $sdc_copy w]
foreach line [split $sdc_text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name idd_slice_$corner $out/idd_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/idd_slice.lef
  write_verilog $out/idd_slice.v
}
