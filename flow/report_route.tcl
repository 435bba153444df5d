# One corner a session, each with its own parasitics, as sign-off times them.
source $env(LVA_ROOT)/flow/routed_session.tcl
source constraints/func-$::env(LVA_GRADE).sdc
if {$corner eq "slow"} { write_sdc $env(FLOW_DIR)/lva_func_$::env(LVA_GRADE).sdc }

set loop [get_cells $env(LOOP_REGISTERS)]
if {[llength $loop] == 0} { error "report_route.tcl: no cell matches $env(LOOP_REGISTERS)" }

set layer_mode [get_cells $env(LAYER_MODE_REGISTERS)]
if {[llength $layer_mode] == 0} { error "report_route.tcl: no cell matches $env(LAYER_MODE_REGISTERS)" }

set report [open $env(REPORT) w]
puts $report "[file tail $env(ODB)], corner $corner, parasitics $env(SPEF_DIR)/$corner.spef, propagated clocks, mode func\n"
foreach check {max min} {
    lassign [slack_summary $check $corner] worst total failing
    puts $report [format "%s, corner %s: worst slack %.3f ns, total negative slack %.3f ns, %d endpoints failing" \
        [expr {$check eq "max" ? "setup" : "hold"}] $corner $worst $total $failing]
}

with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner }
if {[string trim $limits] eq ""} { set limits "report_check_types -violators printed no violation" }
puts $report "\nslew, capacitance and fanout limits, corner $corner\n$limits"

report_clocks $report

with_output_to_variable loop_path {
    report_checks -path_delay max -scenes $corner -from $loop -to $loop -fields {fanout cap slew} -digits 3
}
puts $report "\ndepth-order loop ($env(LOOP_REGISTERS)) as a single-cycle path, corner $corner\n$loop_path"

# layer selection: the strip's mode registers, the record's layer behind them and their load
foreach {way option} {from -from into -to} {
    set worst [get_property [lindex [find_timing_paths -path_delay max -scenes $corner $option $layer_mode] 0] slack]
    puts $report [format "layer selection %s %s, corner %s: worst setup slack %.3f ns" $way $env(LAYER_MODE_REGISTERS) $corner $worst]
}
with_output_to_variable layer_path {
    report_checks -path_delay max -scenes $corner -from $layer_mode -fields {fanout cap slew} -digits 3
}
puts $report "\nworst layer selection path, corner $corner\n$layer_path"

foreach check {max min} {
    with_output_to_variable paths {
        report_checks -path_delay $check -scenes $corner -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
    }
    puts $report "\nworst 10 [expr {$check eq "max" ? "setup" : "hold"}] paths, corner $corner\n$paths"
}
close $report
puts "timing report: $env(REPORT)"
