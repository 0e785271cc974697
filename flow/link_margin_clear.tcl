# FLOW HOLD MARGIN OFF
# The extra hold uncertainty on links between leaves covered what global
# route's estimate loses at extraction. On extracted wires the constraints'
# own uncertainty applies again.
set pin_file [open $::env(RESULTS_DIR)/link_margin_pins.txt]
foreach name [split [string trim [read $pin_file]] \n] {
  unset_clock_uncertainty -hold [sta::find_pin $name]
}
close $pin_file
