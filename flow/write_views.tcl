source $env(LVA_ROOT)/flow/corners.tcl
set corner $env(CORNERS)
read_db $env(RESULTS)/6_final.odb
read_spef $env(SPEF_DIR)/$corner.spef
set ::clock_tree_built 1
source constraints/views.sdc

write_timing_model -scene $corner -library_name lva_$corner $env(HANDOFF)/lva_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $env(HANDOFF)/lva.lef
}
