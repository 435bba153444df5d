source $env(LVA_ROOT)/flow/corners.tcl
set mode $env(LOOP_MODE)
# the functional mode of the grade in LVA_GRADE, or scan shift
if {$mode eq "func"} {
    set sdc constraints/func-$env(LVA_GRADE).sdc
} else {
    set sdc constraints/$mode.sdc
}
if {[info exists env(LOOP_SDC)]} { set sdc $env(LOOP_SDC) }

# The extracted wires are read ahead of the constraints, so that the port
# delays are referred to a register of the extracted clock tree.
read_db $env(RESULTS)/6_final.odb
read_spef $env(SPEF_DIR)/slow.spef
set ::clock_tree_built 1
source $sdc

set problems {}
set notes {}
set period [get_property [get_clocks clk] period]

proc full_names {objects} {
    lmap object $objects { get_full_name $object }
}

# pin of a cell by its library name
proc cell_pin {cell name} {
    set pin [get_pins -of_objects $cell -filter "name==$name"]
    if {[llength $pin] != 1} { error "report_loop.tcl: [get_full_name $cell] has no pin $name" }
    return $pin
}

# logic cells reached from pins, forward or backward, up to registers, macros and ports
proc logic_cone {pins direction} {
    set found {}
    set todo $pins
    set next [expr {$direction eq "forward" ? "input" : "output"}]
    set onward [expr {$direction eq "forward" ? "output" : "input"}]
    while {[llength $todo]} {
        set pin [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==$next"] {
            set cell [get_cells -of_objects $other]
            set name [get_full_name $cell]
            if {[dict exists $found $name] || [get_property $cell is_sequential] || [get_property $cell is_macro]} continue
            dict set found $name $cell
            lappend todo {*}[get_pins -of_objects $cell -filter "direction==$onward"]
        }
    }
    return $found
}

proc common_cells {first second} {
    dict filter $first script {name cell} { dict exists $second $name }
}

# loop registers and the precomputed outcomes
set loop [get_cells $env(LOOP_REGISTERS)]
if {[llength $loop] != 2} { error "report_loop.tcl: $env(LOOP_REGISTERS) matches [llength $loop] cells, not the two state bits" }
set outcomes [get_cells u_assigner.next_3*]
if {[llength $outcomes] != 8} { error "report_loop.tcl: u_assigner.next_3* matches [llength $outcomes] cells, not the eight outcome bits" }
set loop_clock [lmap cell $loop { cell_pin $cell CLK }]
set loop_data [lmap cell $loop { cell_pin $cell D }]
set loop_output [lmap cell $loop { cell_pin $cell Q }]
set loop_side [concat {*}[lmap cell $loop { list [cell_pin $cell RESET_B] [cell_pin $cell SCD] [cell_pin $cell SCE] }]]

# The loop's logic is every cell on a way from the state bits back to them,
# found from the netlist rather than from the worst path, so that a cell
# left out of timing still counts. The selection is the part of it that the
# outcome registers also reach.
set ahead [logic_cone $loop_data backward]
set loop_cells [common_cells [logic_cone $loop_output forward] $ahead]
set selection [common_cells [logic_cone [lmap cell $outcomes { cell_pin $cell Q }] forward] $ahead]
if {[dict size $loop_cells] == 0 || [dict size $selection] == 0} {
    error "report_loop.tcl: [dict size $loop_cells] logic cells from the state bits back to them, [dict size $selection] of them reached by the outcomes"
}
set selection_outputs [get_pins -of_objects [dict values $selection] -filter "direction==output"]
set loop_paths [list -from $loop_clock -through $selection_outputs]
set data_pins [concat $loop_clock $loop_data $loop_output [get_pins -of_objects [dict values $loop_cells]]]
set data_names [lsort -unique [full_names $data_pins]]

# A path of the loop must start and end on the rising edge of clk, one period
# apart for setup and on the same edge for hold, and carry no path delay.
proc single_cycle_problems {text check period} {
    set found {}
    if {![regexp {Path Group: (\S+)} $text -> group]} { return [list "no constrained $check path"] }
    if {$group ne "clk"} { lappend found "$check path in group $group, not clk" }
    set edges [regexp -all -inline {([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $text]
    if {[llength $edges] != 8} { lappend found "$check path has [expr {[llength $edges] / 4}] clock edges, not a launch and a capture edge" }
    set expected [list 0.0 [expr {$check eq "max" ? $period : 0.0}]]
    foreach {line time clock edge} $edges want $expected {
        if {$clock ne "clk" || $edge ne "rise" || $want eq "" || abs($time - $want) > 0.001} {
            lappend found "$check path has the edge \"[string trim $line]\", not clk rising at $want"
        }
    }
    if {[regexp {(max_delay|min_delay)} $text -> kind]} { lappend found "$check path is bounded by $kind" }
    return $found
}

# the loop, one path to each state bit
set loop_text {}
set loop_slack {}
foreach check {max min} {
    foreach data $loop_data {
        set name [get_full_name $data]
        with_output_to_variable text {
            report_checks -path_delay $check {*}$loop_paths -to $data -fields {fanout cap slew} -digits 3
        }
        dict set loop_text $check $name $text
        foreach problem [single_cycle_problems $text $check $period] {
            lappend problems "$name: $problem"
        }
        set constrained [find_timing_paths -path_delay $check {*}$loop_paths -to $data]
        set open [find_timing_paths -path_delay $check {*}$loop_paths -to $data -unconstrained]
        if {[llength $constrained] != 1 || [llength $open] != 1} {
            lappend problems "$name: [llength $constrained] constrained $check paths, [llength $open] with unconstrained ones"
            continue
        }
        set slack [get_property $constrained slack]
        if {abs($slack - [get_property $open slack]) > 1e-6} {
            lappend problems "$name: $check slack [format %.3f $slack] constrained, [format %.3f [get_property $open slack]] with unconstrained ones"
        }
        dict set loop_slack $check $name $slack
    }
}

# loop result to the east queue, and the queue to the east port
set queue [get_cells u_assigner.u_east_queue.*]
with_output_to_variable queue_text {
    report_checks -path_delay max -from $loop_clock -to $queue -fields {fanout cap slew} -digits 3
}
set queue_end [find_timing_paths -path_delay max -from $loop_clock -to $queue]
set east_ports [get_ports out_*]
with_output_to_variable east_text {
    report_checks -path_delay max -to $east_ports -fields {fanout cap slew} -digits 3
}
set east_end [find_timing_paths -path_delay max -to $east_ports]
set ready_end [find_timing_paths -path_delay max -from [get_ports out_ready]]
set outcome_data [lmap cell [concat $outcomes [get_cells u_assigner.column0_3*]] { cell_pin $cell D }]
set outcome_end [find_timing_paths -path_delay max -to $outcome_data]
set direct [find_timing_paths -path_delay min_max -from $loop_clock -to $east_ports -unconstrained]
if {[llength $queue_end] != 1 || [llength $east_end] != 1 || [llength $ready_end] != 1 || [llength $outcome_end] != 1} {
    lappend problems "[llength $outcome_end] paths into the outcome registers, [llength $queue_end] into the east queue, [llength $east_end] to out_*, [llength $ready_end] from out_ready"
}

# constants on the loop's pins
set constants {}
foreach cell [concat $loop [dict values $loop_cells]] {
    with_output_to_variable values { report_constant $cell }
    foreach {line pin value} [regexp -all -inline -line {^(\S+) ([01X])\s*$} $values] {
        if {$value eq "X"} continue
        set name [get_full_name $cell]/$pin
        lappend constants "$name = $value"
        if {[lsearch -exact $data_names $name] >= 0} {
            lappend problems "constant $value on the loop at $name"
        } else {
            lappend notes "constant $value on the scan or reset pin $name"
        }
    }
}

# disabled arcs: none in the loop's logic, none by constraint in its registers
with_output_to_variable disabled { report_disabled_edges }
set register_arcs {}
set logic_arcs 0
foreach line [split $disabled \n] {
    set line [string trim $line]
    set first [lindex [split $line] 0]
    set second [lindex [split $line] 1]
    if {[dict exists $loop_cells $first]} {
        lappend problems "disabled arc in the loop's logic: $line"
        incr logic_arcs
    } elseif {[lsearch -exact $data_names $first] >= 0 || [lsearch -exact $data_names $second] >= 0} {
        lappend problems "disabled wire in the loop: $line"
        incr logic_arcs
    } elseif {$first in [full_names $loop]} {
        lappend register_arcs $line
        if {[string match "*constraint*" $line]} { lappend problems "arc of a loop register disabled by a constraint: $line" }
    }
}

# exceptions as the timer holds them, read back from its own SDC
proc held_exceptions {file_name commands} {
    set file [open $file_name]
    set text [regsub -all {\\\n\s*} [read $file] " "]
    close $file
    set found {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[lindex [split $line] 0] in $commands} { lappend found $line }
    }
    return $found
}

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_case_analysis set_clock_groups}
set held_sdc $env(FLOW_DIR)/loop_$mode.sdc
write_sdc -no_timestamp $held_sdc
set held [held_exceptions $held_sdc $exception_commands]

# each line is run with the commands above replaced by a recorder
namespace eval ::held {
    variable calls {}
}
foreach command $exception_commands {
    proc ::held::$command args "variable calls; lappend calls \[list $command \$args\]"
}
foreach line $held {
    namespace eval ::held $line
}

# the names of the pins, ports and clocks that an object list stands for
proc object_names {objects} {
    set names {}
    foreach object $objects {
        switch -glob -- $object {
            *_p_Instance - *_p_Net { lappend names {*}[full_names [get_pins -of_objects $object]] }
            *_p_Clock { lappend names "clock [get_full_name $object]" }
            *_p_Pin - *_p_Port { lappend names [get_full_name $object] }
            default { lappend names $object }
        }
    }
    return $names
}

proc exception_parts {arguments} {
    set parts [dict create from {} throughs {} to {} check min_max lists {}]
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -from - -rise_from - -fall_from { dict set parts from [lindex $arguments [incr i]] }
            -through - -rise_through - -fall_through { dict lappend parts throughs [lindex $arguments [incr i]] }
            -to - -rise_to - -fall_to { dict set parts to [lindex $arguments [incr i]] }
            -setup { dict set parts check max }
            -hold { dict set parts check min }
            -group { dict lappend parts lists [lindex $arguments [incr i]] }
            default { if {![string match -* $word]} { dict lappend parts lists $word } }
        }
    }
    dict lappend parts lists [dict get $parts from] [dict get $parts to] {*}[dict get $parts throughs]
    return $parts
}

# objects that an exception names among a set of pins
proc named_hits {command parts names} {
    set hits {}
    foreach list [dict get $parts lists] {
        foreach name [object_names $list] {
            if {[lsearch -exact $names $name] >= 0} { lappend hits "names $name" }
        }
    }
    if {$command eq "set_clock_groups"} {
        set groups 0
        foreach list [dict get $parts lists] {
            if {"clock clk" in [object_names $list]} { incr groups }
        }
        if {$groups > 1} { lappend hits "puts clk in $groups groups" }
    }
    return [lsort -unique $hits]
}

# a path that an exception would cover and that passes one of the pins
proc covered_path {parts pins} {
    set spec {}
    if {[llength [dict get $parts from]]} { lappend spec -from [dict get $parts from] }
    set ending {}
    if {[llength [dict get $parts to]]} { set ending [list -to [dict get $parts to]] }
    set throughs [dict get $parts throughs]
    for {set position 0} {$position <= [llength $throughs]} {incr position} {
        set query $spec
        foreach through [linsert $throughs $position $pins] { lappend query -through $through }
        set ends [find_timing_paths -path_delay [dict get $parts check] {*}$query {*}$ending -unconstrained -group_path_count 1]
        if {[llength $ends]} {
            set end [lindex $ends 0]
            return [list "covers [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"]
        }
    }
    return {}
}

set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set side_names [full_names $loop_side]
set rows {}
foreach call $::held::calls {
    lassign $call command arguments
    set parts [exception_parts $arguments]
    lappend rows [list $command $parts [named_hits $command $parts $data_names] [named_hits $command $parts $side_names]]
}

# The timer drops a false path before any search, so the path exceptions are
# lifted before asking for the paths they would cover.
foreach row $rows {
    lassign $row command parts
    if {$command ni $path_commands} continue
    set lift {}
    foreach key {from to} {
        if {[llength [dict get $parts $key]]} { lappend lift -$key [dict get $parts $key] }
    }
    foreach through [dict get $parts throughs] { lappend lift -through $through }
    switch -- [dict get $parts check] {
        max { lappend lift -setup }
        min { lappend lift -hold }
    }
    unset_path_exceptions {*}$lift
}
set lifted_sdc $env(FLOW_DIR)/loop_${mode}_lifted.sdc
write_sdc -no_timestamp $lifted_sdc
set left [held_exceptions $lifted_sdc $path_commands]
if {[llength $left]} { error "report_loop.tcl: exceptions still held after lifting them: [join $left {; }]" }

set exception_rows {}
foreach row $rows line $held {
    lassign $row command parts data_hits side_hits
    if {$command in $path_commands} {
        lappend data_hits {*}[covered_path $parts $data_pins]
        lappend side_hits {*}[covered_path $parts $loop_side]
    }
    lappend exception_rows [list $line $data_hits $side_hits]
    foreach hit $data_hits { lappend problems "exception touches the loop: $line ($hit)" }
    foreach hit $side_hits { lappend notes "exception on a scan or reset pin of a loop register: $line ($hit)" }
}

# report
set out [open $env(FLOW_DIR)/loop_timing_$mode.rpt w]
puts $out "depth-order loop, mode $mode ($sdc), corner slow"
puts $out "routed database 6_final.odb, parasitics $env(SPEF_DIR)/slow.spef (the flow's extraction"
puts $out "in sign-off's manner, not the sign-off run's own); propagated clocks; clk period [format %.3f $period] ns\n"

puts $out [format "%-58s %9s" "path" "slack, ns"]
foreach check {max min} {
    foreach data [full_names $loop_data] {
        set label "loop to [string map {/D {}} $data], [expr {$check eq "max" ? "setup" : "hold"}]"
        if {[dict exists $loop_slack $check $data]} {
            puts $out [format "%-58s %9.3f" $label [dict get $loop_slack $check $data]]
        } else {
            puts $out [format "%-58s %9s" $label "no path"]
        }
    }
}
foreach {label end} [list "compare stage into next_3 and column0_3, setup" $outcome_end "loop result to the east queue, setup" $queue_end "east queue to out_* ports, setup" $east_end \
        "out_ready into the east queue, setup" $ready_end] {
    if {[llength $end]} { puts $out [format "%-58s %9.3f" $label [get_property $end slack]] }
}

puts $out "\nloop as a single-cycle path, from the state bits through the selection of the"
puts $out "outcomes u_assigner.next_3* back to the state bits ([dict size $selection] of the loop's"
puts $out "[dict size $loop_cells] logic cells)\n"
foreach data [full_names $loop_data] { puts $out [dict get $loop_text max $data] }
puts $out "logic cells of the loop (* also reached by the outcome registers)"
foreach name [lsort -dictionary [dict keys $loop_cells]] {
    puts $out [format "  %s %-16s %s" [expr {[dict exists $selection $name] ? "*" : " "}] $name \
        [get_property [dict get $loop_cells $name] ref_name]]
}

puts $out "\nloop result to the east queue, worst path\n$queue_text"
puts $out "\neast port, worst path to out_*\n$east_text"
puts $out "The record leaves the loop into the east queue registers and out_* are driven by the"
puts $out "queue head, so [llength $direct] timed paths run from the loop registers to out_* directly.\n"

puts $out "timing exceptions of mode $mode, as written back by the timer ($held_sdc)"
puts $out "Each is tested against the [llength $data_names] pins of the loop registers' clock, data and output and of"
puts $out "the loop's logic cells, and against the reset and scan pins of the loop registers: by the objects"
puts $out "it names, and, with the path exceptions lifted, by asking the timer for a path that it would"
puts $out "cover and that passes one of the pins. Only the first set decides the verdict, because the reset"
puts $out "and scan pins carry no part of the loop.\n"
foreach row $exception_rows {
    lassign $row line data_hits side_hits
    puts $out $line
    puts $out "    loop pins: [expr {[llength $data_hits] ? [join $data_hits {; }] : {none}}]"
    puts $out "    reset and scan pins: [expr {[llength $side_hits] ? [join $side_hits {; }] : {none}}]"
}
if {[llength $exception_rows] == 0} { puts $out "(none)" }
puts $out "\nconstants on the loop registers and the loop's logic cells"
puts $out [expr {[llength $constants] ? [join $constants \n] : "(none)"}]
puts $out "\ndisabled arcs of the loop registers ($logic_arcs in the loop's logic and wires)"
puts $out [expr {[llength $register_arcs] ? [join $register_arcs \n] : "(none)"}]

if {[llength $problems]} {
    puts $out "\nverdict, mode $mode: FAIL"
    foreach problem $problems { puts $out "  $problem" }
} else {
    puts $out "\nverdict, mode $mode: no timing exception touches the loop"
}
foreach note [lsort -unique $notes] { puts $out "  note: $note" }
close $out

puts "loop report: $env(FLOW_DIR)/loop_timing_$mode.rpt"
if {[llength $problems]} {
    error "report_loop.tcl: mode $mode: [llength $problems] problems, see $env(FLOW_DIR)/loop_timing_$mode.rpt"
}
