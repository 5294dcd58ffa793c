# Lichen-FSB constraints shared by every mode, read after the clocks

# fanout limit of the kit's Liberty
set_max_fanout 8 [current_design]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
# Signal ports only: the database's supply ports take no load, and OpenSTA
# crashes when the SDC is read again after the tree with a load on them.
set_load 0.020 [concat [all_inputs] [all_outputs]]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clk to dram_clk crossings
# The clocks are unrelated. Only Gray pointers, two-flop synchronizers and
# handshake-held configuration cross, so each path is bounded to one bus
# period instead of being timed against a phase that does not exist.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks dram_clk]
# A hold check between unrelated clocks has no meaning; the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks dram_clk]

# dram_clk to clk crossings
# Same reason as above, in the other direction.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks dram_clk] -to [get_clocks clk]
# A hold check between unrelated clocks has no meaning; the bound above stays.
set_false_path -hold -from [get_clocks dram_clk] -to [get_clocks clk]

# resets
# rst_n and dram_rst_n are asynchronous and enter through reset synchronizers,
# so they are bounded like a crossing and get no hold check.
set_max_delay 7.30 -from [get_ports {rst_n dram_rst_n}]
# No hold relation exists to an asynchronous source; the bound above stays.
set_false_path -hold -from [get_ports {rst_n dram_rst_n}]

# Each side samples the other side's reset as data and must see it at least a
# cycle before the cleared pointers, which cross through one flop more. The
# reset's path to that first flop is held to about half a period, so the
# margin survives any wire delay on the pointer paths.
set_max_delay 3.50 -from [get_ports rst_n] -to [get_pins -hierarchical {cdc.dram_peer_sync.stage*/D}]
set_max_delay 3.50 -from [get_ports dram_rst_n] -to [get_pins -hierarchical {cdc.bus_peer_sync.stage*/D}]
