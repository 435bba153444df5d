# functional mode of either grade
# Scan and test mode are held inactive, as the interface requires in normal
# operation.
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use, not bypassed
set_case_analysis 0 [get_ports test_mode]
