# Lichen-FSB functional mode

# clocks
create_clock -name clk -period 7.30 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name dram_clk -period 7.52 [get_ports dram_clk]
set_clock_uncertainty -setup 0.23 [get_clocks dram_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dram_clk]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set bus [at_mean_arrival clk]
set dram [at_mean_arrival dram_clk]

# cluster ACE ports
set inputs [get_ports -filter "direction == input" {c0_* c1_* c2_* c3_*}]
set outputs [get_ports -filter "direction == output" {c0_* c1_* c2_* c3_*}]
set_input_delay {*}$bus -max 3.3 $inputs
set_input_delay {*}$bus -min 0.0 $inputs
set_output_delay {*}$bus -max 3.3 $outputs
set_output_delay {*}$bus -min 0.0 $outputs

# ACE-Lite port
set inputs [get_ports -filter "direction == input" io_*]
set outputs [get_ports -filter "direction == output" io_*]
set_input_delay {*}$bus -max 4.0 $inputs
set_input_delay {*}$bus -min 0.0 $inputs
set_output_delay {*}$bus -max 4.0 $outputs
set_output_delay {*}$bus -min 0.0 $outputs

# DFI
set inputs [get_ports -filter "direction == input" dfi_*]
set outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$dram -max 3.0 $inputs
set_input_delay {*}$dram -min 0.0 $inputs
set_output_delay {*}$dram -max 3.0 $outputs
set_output_delay {*}$dram -min 0.0 $outputs

