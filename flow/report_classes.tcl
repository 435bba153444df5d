# Setup endpoints of one stage's database by class, at one corner, in the
# functional mode of the grade in LVA_GRADE: ports, asynchronous resets, the
# depth-order loop, SRAM access, clock gate enables, and register to register
# paths by unit. Each class gets its count of endpoints, of those below the
# bar SLACK_BAR (default 0) and of those failing, its total negative slack,
# its worst path and that path's cell stages. With no SPEF_DIR the wires are
# estimated from the global route in the database.
source $env(LVA_ROOT)/flow/corners.tcl
set corner $env(CORNERS)
read_db $env(ODB)
if {[info exists env(SPEF_DIR)] && $env(SPEF_DIR) ne ""} {
    read_spef $env(SPEF_DIR)/$corner.spef
    set wires "parasitics $env(SPEF_DIR)/$corner.spef"
} else {
    source $env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -global_routing
    set wires "wires estimated from the global route"
}
set ::clock_tree_built [expr {[info exists env(CLOCK_TREE_BUILT)] ? $env(CLOCK_TREE_BUILT) : 1}]
set sdc constraints/func-$env(LVA_GRADE).sdc
source $sdc

set slack_bar [expr {[info exists env(SLACK_BAR)] ? $env(SLACK_BAR) : 0.0}]
set loop [get_cells $env(LOOP_REGISTERS)]
if {[llength $loop] == 0} { error "report_classes.tcl: no cell matches $env(LOOP_REGISTERS)" }
set loop_names {}
foreach cell $loop { dict set loop_names [get_full_name $cell] 1 }

# the cell of a pin, or {} for a port
proc pin_cell {pin} {
    if {[get_property $pin is_port]} { return {} }
    return [get_cells -of_objects $pin]
}

# the unit of a register: its leading instance names that start with u_
proc unit_of {cell} {
    set unit {}
    foreach part [split [get_full_name $cell] .] {
        if {![string match u_* $part]} break
        lappend unit $part
    }
    if {[llength $unit] == 0} { return "top level" }
    return [join $unit .]
}

proc class_of {start end} {
    global loop_names
    set start_cell [pin_cell $start]
    set end_cell [pin_cell $end]
    if {$start_cell eq {} || $end_cell eq {}} { return "port" }
    set end_ref [get_property $end_cell ref_name]
    set start_ref [get_property $start_cell ref_name]
    if {[string match RM_IHPSG13_* $start_ref] || [string match RM_IHPSG13_* $end_ref]} { return "SRAM access" }
    if {[string match *slgcp* $end_ref]} { return "clock gate enable" }
    set end_pin [get_property $end lib_pin_name]
    if {$end_pin in {RESET_B SET_B}} { return "asynchronous reset" }
    if {[dict exists $loop_names [get_full_name $end_cell]]} { return "depth-order loop" }
    return "register to register, [unit_of $end_cell]"
}

set ends [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 1e6 -sort_by_slack]
if {[llength $ends] == 0} { error "report_classes.tcl: no setup path at corner $corner" }
set classes {}
set total_ends 0
set total_below 0
set total_failing 0
set total_tns 0.0
foreach path $ends {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set class [class_of $start $end]
    incr total_ends
    if {$slack < $slack_bar} { incr total_below }
    if {$slack < 0} {
        incr total_failing
        set total_tns [expr {$total_tns + $slack}]
    }
    if {![dict exists $classes $class]} {
        set stages 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { incr stages }
        }
        dict set classes $class [dict create count 0 below 0 failing 0 tns 0.0 worst $slack start [get_full_name $start] \
            end [get_full_name $end] stages $stages]
    }
    dict with classes $class {
        incr count
        if {$slack < $slack_bar} { incr below }
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
    }
}

set report [open $env(REPORT) w]
puts $report "[file tail $env(ODB)], corner $corner, $wires, mode func ($sdc)"
puts $report [format "setup endpoints: %d, below %.3f ns: %d, failing: %d, total negative slack %.3f ns\n" \
    $total_ends $slack_bar $total_below $total_failing $total_tns]
puts $report [format "%-46s %9s %7s %7s %9s %8s %6s  %s" class endpoints below failing "TNS (ns)" "worst" stages "worst path"]
set order [lsort -real -index 1 [lmap class [dict keys $classes] { list $class [dict get $classes $class worst] }]]
foreach item $order {
    set class [lindex $item 0]
    set entry [dict get $classes $class]
    puts $report [format "%-46s %9d %7d %7d %9.3f %8.3f %6d  %s -> %s" $class [dict get $entry count] [dict get $entry below] \
        [dict get $entry failing] [dict get $entry tns] [dict get $entry worst] [dict get $entry stages] \
        [dict get $entry start] [dict get $entry end]]
}

# the worst path of each class below the bar, in full
foreach item $order {
    set class [lindex $item 0]
    set entry [dict get $classes $class]
    if {[dict get $entry worst] >= $slack_bar} continue
    with_output_to_variable text {
        report_checks -path_delay max -scenes $corner -from [dict get $entry start] -to [dict get $entry end] \
            -fields {fanout cap slew} -digits 3
    }
    puts $report "\nworst path of class $class\n$text"
}
close $report
puts "class report: $env(REPORT)"
