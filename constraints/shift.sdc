set lva_mode shift
source constraints/lva.sdc

# scan shift
# Every flop takes its scan input and the reset synchronizers are bypassed
# while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# resets come straight from the ports during shift
set_case_analysis 1 [get_ports test_mode]
