# CLOCKS
# The tester drives both clocks at 100 MHz while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 200 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 200 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM model has a typical view only, so its own delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT ELECTRICALS
set clock_ports [get_ports {clk pclk}]
set sample_inputs [get_ports {smp_valid smp_first smp_last smp_data[*]}]
set decoded_inputs [get_ports dec_ready]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set sample_outputs [get_ports smp_ready]
set decoded_outputs [get_ports {dec_valid dec_first dec_last dec_parity_errors[*] dec_data[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set reset_inputs [get_ports {rst_n presetn}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clock_ports

set_load 2 $clock_ports
set_load 5 [concat $sample_inputs $sample_outputs]
set_load 15 [concat $decoded_inputs $decoded_outputs]
set_load 10 [concat $apb_inputs $apb_outputs]
set_load 10 [concat $reset_inputs $scan_inputs $scan_outputs]

# SAMPLE AND DECODED PORTS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

set_input_delay {*}$clk_outside -max 500 $sample_inputs
set_input_delay {*}$clk_outside -min 0 $sample_inputs
set_output_delay {*}$clk_outside -max 500 $sample_outputs
set_output_delay {*}$clk_outside -min 0 $sample_outputs

set_input_delay {*}$clk_outside -max 550 $decoded_inputs
set_input_delay {*}$clk_outside -min 0 $decoded_inputs
set_output_delay {*}$clk_outside -max 550 $decoded_outputs
set_output_delay {*}$clk_outside -min 0 $decoded_outputs

# APB PORTS
set pclk_outside [at_mean_arrival pclk]

set_input_delay {*}$pclk_outside -max 4500 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 to 6 shift in clk and chain 7 in pclk.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$clk_outside -max 4000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

set_input_delay {*}$pclk_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[7]}]

# scan_en is left free and timed against both clocks. Held at 1 by case analysis,
# it would make the clock gates' conditional CLK to GCLK arc always true, and
# OpenSTA then passes no rising edge through them, so every register behind a
# gate would go untimed.
set_input_delay {*}$clk_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$pclk_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0 -add_delay [get_ports scan_en]

# Each register's SE pin is timed against its own clock. Against the other clock
# scan_en is bounded by one shift period, because the tester changes it only
# between the shift edges of both clocks. The crossing bound of 1,250 ps would
# leave no room for its 4,000 ps budget.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
# No hold relation exists between the two asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
# As above, for the delay against pclk at registers clocked by clk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
# No hold relation exists between the two asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]

# FUNCTIONAL PORTS
# The functional inputs hold still while the chains shift, and the functional
# outputs carry no scan data, so neither is timed here.
set held_inputs [concat $sample_inputs $decoded_inputs $apb_inputs]
set held_outputs [concat $sample_outputs $decoded_outputs $apb_outputs]
set_false_path -from $held_inputs
set_false_path -to $held_outputs

# RESETS
# Both resets are held high during the shift, and keep the functional mode's
# bound on the wire to their first synchronizer stage.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]

# rst_n is asynchronous and enters a two-flop synchronizer in clk, so only the wire to
# its first stage is bounded, to the functional clk period as in functional mode.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists with an asynchronous source.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and enters a two-flop synchronizer in pclk and one in
# clk, bounded alike.
set_max_delay 1250 -ignore_clock_latency -from [get_ports presetn]
# No hold relation exists with an asynchronous source.
set_false_path -hold -from [get_ports presetn]

# CLOCK DOMAIN CROSSINGS
# clk and pclk stay asynchronous in shift. The crossings keep the functional
# mode's bound of 1250 ps, which belongs to the wires and not to the clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous crossing, clk to pclk, carries no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous crossing, pclk to clk, bounded as above.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous crossing, pclk to clk, carries no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
