# Scan shift mode: chains enabled, clock gates open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# resets
# The tester holds rst_n and dram_rst_n high for the whole shift. With
# test_mode high they bypass their synchronizers and reach the reset pins and
# the link logic directly, so any pulse would clear the chains mid-shift.
# Their functional bounds in common.sdc are derived from the 7.30 ns period
# and have no meaning at 40 ns.
set_case_analysis 1 [get_ports {rst_n dram_rst_n}]
