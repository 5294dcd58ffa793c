# Functional mode: scan and test logic held off
# Read ahead of func.sdc in sign-off only. The flow leaves scan_en free, so
# that shift paths through the scan muxes also get hold repair.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# scan ports
# The tester drives and reads them in shift alone. In functional mode they
# get the same one-period bound as any other asynchronous port, and no hold
# check.
set_max_delay 7.30 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 7.30 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
