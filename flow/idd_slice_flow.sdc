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

# SCAN ENABLE
# With scan_en free its fanout needs a launch, or every SE pin is unconstrained.
# It changes only between shift and capture, so it gets the whole clk period,
# counted from the registers' mean arrival once the tree is built.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
