source $env(LVA_ROOT)/flow/corners.tcl
read_db $env(RESULTS)/4_cts.odb
read_sdc $env(RESULTS)/4_cts.sdc
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $env(FLOW_DIR)/cts_timing.rpt w]
puts $report "after the clock tree and its repair, estimated wires, propagated clocks\n"

report_clocks $report

foreach {check corner} {max slow min fast min slow} {
    lassign [slack_summary $check $corner] worst total failing
    puts $report [format "%s, corner %s: worst slack %.3f ns, total negative slack %.3f ns, %d endpoints failing" \
        [expr {$check eq "max" ? "setup" : "hold"}] $corner $worst $total $failing]
}
close $report
puts "timing report: $env(FLOW_DIR)/cts_timing.rpt"
