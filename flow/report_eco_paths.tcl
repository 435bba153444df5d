# Paths through the design pins that a metal-only patch moves to a new net,
# on one routed database with one corner's parasitics: the worst setup and
# hold path through each pin, with each stage's slew, load and delay. Run on
# the base and on the ECO's layout, it shows what the patch did to those paths.
source $env(LVA_ROOT)/flow/routed_session.tcl
source constraints/func-$::env(LVA_GRADE).sdc

set block [ord::get_db_block]
set spare_prefix spare_
set names {}
set patch [open $env(ECO_PATCH)]
foreach line [split [read $patch] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {[lindex $line 0] ne "connect"} { continue }
    lassign $line keyword instance pin net
    if {[string match ${spare_prefix}* $instance]} { continue }
    lappend names "$instance/$pin"
}
close $patch
if {[llength $names] == 0} { error "report_eco_paths.tcl: $env(ECO_PATCH) moves no design pin" }

set report [open $env(REPORT) w]
puts $report "[file tail $env(ODB)], corner $corner, parasitics $env(SPEF_DIR)/$corner.spef, propagated clocks, mode func"
puts $report "patch $env(ECO_PATCH), [llength $names] design pins moved\n"
foreach name $names {
    lassign [split $name "/"] instance_name pin_name
    set inst [$block findInst $instance_name]
    if {$inst eq "NULL"} { error "report_eco_paths.tcl: no instance $instance_name" }
    set pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name==$pin_name"]
    if {[llength $pin] != 1} { error "report_eco_paths.tcl: no pin $name" }
    foreach check {max min} {
        set paths [find_timing_paths -path_delay $check -scenes $corner -through $pin]
        if {[llength $paths] == 0} { error "report_eco_paths.tcl: no $check path through $name" }
        puts $report [format "%s through %s, corner %s: slack %.3f ns" \
            [expr {$check eq "max" ? "setup" : "hold"}] $name $corner [get_property [lindex $paths 0] slack]]
        with_output_to_variable text {
            report_checks -path_delay $check -scenes $corner -through $pin -fields {fanout cap slew} -digits 3
        }
        puts $report $text
    }
}
close $report
puts "ECO path report: $env(REPORT)"
