# Pins whose transition exceeds a bar (SLEW_BAR, ns) at one corner, on a
# routed database with its extracted parasitics, in the functional mode of
# the grade in LVA_GRADE. The bar is set here as each pin's limit, so the
# count does not depend on the limit that the constraints set.
source $env(LVA_ROOT)/flow/routed_session.tcl
source constraints/func-$::env(LVA_GRADE).sdc
set bar $env(SLEW_BAR)
set_max_transition $bar [current_design]
with_output_to_variable text { report_check_types -max_slew -violators -scenes $corner }
set pins 0
set worst 0.0
foreach line [split $text \n] {
    # pin, limit, slew, slack
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s*\(VIOLATED\)} $line -> pin limit slew slack]} {
        incr pins
        set worst [expr {max($worst, $slew)}]
    }
}
# every violator line must have been read
set flagged [regexp -all {\(VIOLATED\)} $text]
if {$flagged != $pins} { error "report_slews.tcl: read $pins of $flagged violating pins" }
set out [open $env(REPORT) w]
puts $out "[file tail $env(ODB)], corner $corner, parasitics $env(SPEF_DIR)/$corner.spef"
puts $out [format "pins above %.3f ns: %d (largest of them %.3f ns)" $bar $pins $worst]
puts $out $text
close $out
puts [format "slew count: %d pins above %.3f ns at corner %s, largest %.3f ns" $pins $bar $corner $worst]
