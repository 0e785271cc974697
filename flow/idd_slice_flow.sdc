# FUNCTIONAL MODE
# The flow leaves scan_en free, so that the shift paths get hold repair once
# the chains are stitched. Sign-off holds it by case analysis in each mode.
set ::idd_flow_scan_en_free 1

utl::teeStringBegin
source $::env(IDD_FUNC_SDC)
set sdc_messages [utl::teeStringEnd]

# A constraint that matches no object stops the flow.
set unmatched [regexp -all -line -inline {^.*STA-\d+.*not found.*$} $sdc_messages]
if {[llength $unmatched] > 0} {
  error "constraints match nothing: [join $unmatched {; }]"
}

# SCAN PORTS
# With scan_en free its fanout needs a launch, or every SE pin is unconstrained.
# It changes only between shift and capture, so it gets the whole clk period.
set_input_delay 0 -clock clk [get_ports scan_en]

# Chains 0 to 6 shift in clk and chain 7 in pclk. They get the sample port's
# budget here, which is tighter than the shift mode's.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk -max 500 $clk_scan_inputs
set_input_delay -clock clk -min 0 $clk_scan_inputs
set_output_delay -clock clk -max 500 $clk_scan_outputs
set_output_delay -clock clk -min 0 $clk_scan_outputs
set_input_delay -clock pclk -max 500 [get_ports {scan_in[7]}]
set_input_delay -clock pclk -min 0 [get_ports {scan_in[7]}]
set_output_delay -clock pclk -max 500 [get_ports {scan_out[7]}]
set_output_delay -clock pclk -min 0 [get_ports {scan_out[7]}]
