source $env(LVA_ROOT)/flow/routed_session.tcl
source constraints/views.sdc

write_timing_model -scene $corner -library_name lva_$corner $env(HANDOFF)/lva_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $env(HANDOFF)/lva.lef
}
