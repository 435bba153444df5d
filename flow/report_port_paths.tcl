source $env(LVA_ROOT)/flow/routed_session.tcl
source constraints/func-$::env(LVA_GRADE).sdc

source $env(LVA_ROOT)/flow/port_trace.tcl

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

proc centre {box} {
    global units
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

proc manhattan {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# pin of a port and the die edge it sits on
proc pin_place {name} {
    global block die units
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { error "report_port_paths.tcl: port $name has no pin" }
    set point [centre [[lindex [$bterm getBPins] 0] getBBox]]
    lassign $point x y
    set gaps [dict create \
        west [expr {$x - [$die xMin] / double($units)}] east [expr {[$die xMax] / double($units) - $x}] \
        south [expr {$y - [$die yMin] / double($units)}] north [expr {[$die yMax] / double($units) - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    list $point $edge
}

proc instance_place {cell} {
    global block
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} { error "report_port_paths.tcl: [get_full_name $cell] is not in the database" }
    centre [$inst getBBox]
}

# input pins of cells, clock pins or the others
proc input_pins {cells clocked} {
    set found {}
    foreach pin [get_pins -of_objects $cells -filter "direction==input"] {
        if {[get_property $pin is_clock] == $clocked} { lappend found $pin }
    }
    return $found
}

# clock gates on the way from a register's clock pin back to the source
proc clock_gates {cell} {
    set found {}
    set pin [input_pins $cell 1]
    while {[llength $pin] == 1} {
        set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $drivers] != 1} break
        set driver [get_cells -of_objects $drivers]
        if {[get_property $driver is_buffer] || [get_property $driver is_inverter]} {
            set pin [get_pins -of_objects $driver -filter "direction==input"]
        } elseif {[get_property $driver is_clock_gate]} {
            lappend found $driver
            set pin [input_pins $driver 1]
        } else {
            break
        }
    }
    return $found
}

# launching edge and clock network delay of a path, from the timer's own report
proc launch_times {port} {
    with_output_to_variable text { report_checks -path_delay max -to $port -fields {fanout cap slew} -digits 3 }
    if {![regexp {\n\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text -> edge]
        || ![regexp {\n\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $text -> latency]} {
        error "report_port_paths.tcl: no clocked launch in the worst path to [get_full_name $port]:\n$text"
    }
    list $edge $latency $text
}

set limit $env(PORT_TRANSITION_LIMIT)
set reach $env(PORT_DRIVER_REACH)

proc port_group {name} {
    foreach {pattern group} {out_* "east outputs" *_ready "ready outputs" cfg_* "register port outputs" scan_out* "scan outputs"} {
        if {[string match $pattern $name]} { return $group }
    }
    return "other outputs"
}

set ports [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]
if {[llength $ports] == 0} { error "report_port_paths.tcl: the design has no output port" }

# one row a port, or the reason why it has none
set rows {}
set missing {}
set worst_text {}
set registers {}
foreach name $ports {
    set group [port_group $name]
    set failed [catch {
        set port [get_ports $name]
        set ends [find_timing_paths -path_delay max -to $port]
        if {[llength $ends] != 1} { error "no constrained setup path" }
        set end [lindex $ends 0]
        set start [get_cells -of_objects [get_property $end startpoint]]
        if {![get_property $start is_sequential]} { error "the worst path starts at [get_full_name $start], not a register" }
        lassign [launch_times $port] edge latency text
        set arrival [expr {[get_property $end arrival] - $edge}]
        set slack [get_property $end slack]
        set transition [get_property $port slew_max]
        if {$transition eq "" || $transition <= 0} { error "no transition at the port" }

        set drivers [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==output"]
        if {[llength $drivers] != 1} { error "[llength $drivers] drivers" }
        set driver [get_cells -of_objects $drivers]
        set wire [expr {[get_property [get_nets -of_objects $port] wire_capacitance] * 1000.0}]
        set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]

        lassign [pin_place $name] pin edge_name
        set distance [manhattan [instance_place $start] $pin]
        set driver_distance [manhattan [instance_place $driver] $pin]
        set kept [expr {[[$block findInst [get_full_name $driver]] isDoNotTouch] ? "kept" : "free"}]
        set chain [port_chain $port]
    } reason]
    if {$failed} {
        lappend missing [list $name $reason]
        continue
    }
    if {[llength $chain] && [string match out_* $name]} { dict set registers [get_full_name [lindex $chain 0]] [lindex $chain 0] }

    lappend rows [list $group $name $edge_name $transition $arrival $slack [get_property $driver ref_name] $wire \
        $driver_distance $distance [get_full_name $start] $latency [llength $chain] [get_full_name $driver] $load $kept]
    if {![dict exists $worst_text $group] || $slack < [lindex [dict get $worst_text $group] 0]} {
        dict set worst_text $group [list $slack $text]
    }
}

# paths into the registers that drive the east outputs through buffers only,
# and into their clock gates, from registers and from inputs
set inside {}
if {[dict size $registers]} {
    set cells [dict values $registers]
    set gates {}
    foreach cell $cells {
        foreach gate [clock_gates $cell] { dict set gates [get_full_name $gate] $gate }
    }
    set targets [list "the port registers" [input_pins $cells 0]]
    if {[dict size $gates]} {
        lappend targets "their clock gates ([dict size $gates])" [input_pins [dict values $gates] 0]
    }
    set sources [list registers [all_registers -clock_pins] inputs [all_inputs]]
    if {[info exists env(LOOP_REGISTERS)] && $env(LOOP_REGISTERS) ne ""} {
        set loop [get_cells $env(LOOP_REGISTERS)]
        if {[llength $loop] == 0} { error "report_port_paths.tcl: no cell matches $env(LOOP_REGISTERS)" }
        lappend sources "the loop registers" [input_pins $loop 1]
    }
    foreach {target pins} $targets {
        foreach {source starts} $sources {
            lappend inside "from $source into $target" [find_timing_paths -path_delay max -sort_by_slack -from $starts -to $pins]
        }
    }
}

# report
set out [open $env(REPORT) w]
puts $out "every output port, mode func (constraints/func-$::env(LVA_GRADE).sdc), corner $corner"
puts $out "database [file tail $env(ODB)], parasitics $env(SPEF_DIR)/$corner.spef, propagated clocks"
puts $out [format "bar: transition at most %.3f ns at every output port, driver within %.1f um of its pin\n" $limit $reach]
puts $out "transition: the late slew at the port, ns"
puts $out "clock to output: arrival at the port from the launching clock edge at its source, clock network included, ns"
puts $out "slack: setup slack against the output delay of the constraints, ns"
puts $out "load: port load of the constraints, and wire capacitance of the port net, fF"
puts $out "to pin: distance from the port driver and from the launching register to the pin (centres, x plus y), um"
puts $out "driver: cell and instance, kept when it is held from the repairs"
puts $out "clock latency: clock arrival at the launching register, ns\n"
puts $out [format "%-16s %-5s %10s %8s %7s %6s %6s %17s  %-14s %-14s" "" "" "" "" "" "" "" "to pin" "" ""]
puts $out [format "%-16s %-5s %10s %8s %7s %6s %6s %8s %8s  %-14s %-14s %-5s %s" port edge transition "clk-out" slack load wire \
    driver register "driver" "" "" "launching register (clock latency)"]
foreach row $rows {
    lassign $row group name edge_name transition arrival slack cell wire driver_distance distance start latency length driver load kept
    puts $out [format "%-16s %-5s %10.3f %8.3f %7.3f %6.1f %6.1f %8.1f %8.1f  %-14s %-14s %-5s %s (%.3f)" $name $edge_name $transition \
        $arrival $slack $load $wire $driver_distance $distance $cell $driver $kept $start $latency]
}

set groups {"east outputs" "ready outputs" "register port outputs" "scan outputs" "other outputs"}
puts $out "\nworst of each group"
puts $out [format "%-22s %5s %10s %8s %7s %15s %17s" group ports transition "clk-out" slack "driver to pin" "register to pin"]
foreach group $groups {
    set members [lsearch -all -inline -exact -index 0 $rows $group]
    if {[llength $members] == 0} continue
    puts $out [format "%-22s %5d %10.3f %8.3f %7.3f %15.1f %17.1f" $group [llength $members] \
        [tcl::mathfunc::max {*}[lmap row $members { lindex $row 3 }]] \
        [tcl::mathfunc::max {*}[lmap row $members { lindex $row 4 }]] \
        [tcl::mathfunc::min {*}[lmap row $members { lindex $row 5 }]] \
        [tcl::mathfunc::max {*}[lmap row $members { lindex $row 8 }]] \
        [tcl::mathfunc::max {*}[lmap row $members { lindex $row 9 }]]]
}
set buffered_count [llength [lsearch -all -not -index 12 $rows 0]]
puts $out "\n$buffered_count of [llength $rows] ports are driven from a register through buffers only, [dict size $registers] of them east outputs"

puts $out "\nsetup paths inside the block at the port registers of the east outputs"
if {[llength $inside] == 0} { puts $out "(no port register)" }
foreach {label ends} $inside {
    if {[llength $ends] == 0} {
        puts $out [format "  %-60s %s" $label "no constrained path"]
        continue
    }
    set end [lindex $ends 0]
    puts $out [format "  %-60s %7.3f  %s to %s" $label [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

foreach group $groups {
    if {[dict exists $worst_text $group]} { puts $out "\nworst path to the $group\n[lindex [dict get $worst_text $group] 1]" }
}

# verdict
set faults {}
foreach row $rows {
    lassign $row group name edge_name transition arrival slack cell wire driver_distance
    if {$transition > $limit} { lappend faults [format "%s: transition %.3f ns over the bar of %.3f ns" $name $transition $limit] }
    if {$driver_distance > $reach} { lappend faults [format "%s: driver %.1f um from the pin, over %.1f um" $name $driver_distance $reach] }
}
foreach item $missing {
    lassign $item name reason
    lappend faults "$name: missing from the report, $reason"
}
set summary [format "%d of %d output ports reported" [llength $rows] [llength $ports]]
if {[llength $rows]} {
    set worst [lindex [lsort -real -decreasing -index 3 $rows] 0]
    append summary [format ", worst transition %.3f ns at %s" [lindex $worst 3] [lindex $worst 1]]
}
append summary [format ", farthest driver %.1f um from its pin" [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 8 }]]]
append summary [format ", bars %.3f ns and %.1f um" $limit $reach]
puts $out ""
foreach fault $faults { puts $out "FAIL $fault" }
puts $out [expr {[llength $faults] ? "PORT CHECK FAIL: $summary" : "PORT CHECK PASS: $summary"}]
close $out
puts "port report: $env(REPORT)"
if {[llength $faults]} {
    foreach fault $faults { puts "FAIL $fault" }
    puts "PORT CHECK FAIL: $summary"
    exit 1
}
puts "PORT CHECK PASS: $summary"
