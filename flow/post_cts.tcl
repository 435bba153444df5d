# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(LVA_FLOW_SDC)

# the 512 x 32 SRAMs' clock taken from higher up the tree
source $::env(LVA_ROOT)/flow/sram_clock_tap.tcl

repair_timing_helper
detailed_placement
