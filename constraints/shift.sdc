# Lichen-FSB scan shift mode, both clocks at 25 MHz

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name dram_clk -period 40.0 [get_ports dram_clk]
set_clock_uncertainty -setup 0.23 [get_clocks dram_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dram_clk]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set bus [at_mean_arrival clk]
set dram [at_mean_arrival dram_clk]

# bus-side ports and chains 0 to 5
set inputs [get_ports -filter "direction == input" {c0_* c1_* c2_* c3_* io_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set outputs [get_ports -filter "direction == output" {c0_* c1_* c2_* c3_* io_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$bus -max 10.0 $inputs
set_input_delay {*}$bus -min 0.0 $inputs
set_output_delay {*}$bus -max 10.0 $outputs
set_output_delay {*}$bus -min 0.0 $outputs

# DFI and chains 6 and 7
set inputs [get_ports -filter "direction == input" {dfi_* scan_in[6] scan_in[7]}]
set outputs [get_ports -filter "direction == output" {dfi_* scan_out[6] scan_out[7]}]
set_input_delay {*}$dram -max 10.0 $inputs
set_input_delay {*}$dram -min 0.0 $inputs
set_output_delay {*}$dram -max 10.0 $outputs
set_output_delay {*}$dram -min 0.0 $outputs
