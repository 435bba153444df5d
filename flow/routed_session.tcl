# the routed database with one corner's parasitics, read ahead of the constraints
source $env(LVA_ROOT)/flow/corners.tcl
set corner $env(CORNERS)
read_db $env(ODB)
read_spef $env(SPEF_DIR)/$corner.spef
set ::clock_tree_built 1
