source $env(LVA_ROOT)/flow/corners.tcl
read_db $env(RESULTS)/6_final.odb
set ::clock_tree_built 1
source constraints/func.sdc
read_spef $env(RESULTS)/6_final.spef
write_sdc $env(FLOW_DIR)/lva_func.sdc

set loop [get_cells $env(LOOP_REGISTERS)]
if {[llength $loop] == 0} { error "report_route.tcl: no cell matches $env(LOOP_REGISTERS)" }

set report [open $env(FLOW_DIR)/route_timing.rpt w]
puts $report "routed, extracted wires (one extraction for both corners), propagated clocks, mode func\n"
foreach {check corner} {max slow min fast min slow max fast} {
    lassign [slack_summary $check $corner] worst total failing
    puts $report [format "%s, corner %s: worst slack %.3f ns, total negative slack %.3f ns, %d endpoints failing" \
        [expr {$check eq "max" ? "setup" : "hold"}] $corner $worst $total $failing]
}

foreach corner $env(CORNERS) {
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner }
    if {[string trim $limits] eq ""} { set limits "report_check_types -violators printed no violation" }
    puts $report "\nslew, capacitance and fanout limits, corner $corner\n$limits"
}

report_clocks $report

with_output_to_variable loop_path {
    report_checks -path_delay max -scenes slow -from $loop -to $loop -fields {fanout cap slew} -digits 3
}
puts $report "\ndepth-order loop ($env(LOOP_REGISTERS)) as a single-cycle path, corner slow\n$loop_path"

with_output_to_variable setup_paths {
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
}
puts $report "\nworst 10 setup paths, corner slow\n$setup_paths"

with_output_to_variable hold_paths {
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
}
puts $report "\nworst 10 hold paths, corner fast\n$hold_paths"
close $report
puts "timing report: $env(FLOW_DIR)/route_timing.rpt"
