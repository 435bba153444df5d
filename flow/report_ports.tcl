source $env(LVA_ROOT)/flow/corners.tcl
read_verilog $env(NETLIST)
link_design lva
read_spef $env(SPEF)
puts "parasitics $env(SPEF)"
set ::clock_tree_built 1
source constraints/views.sdc

set corner [lindex $env(CORNERS) 0]

# setup requirement of one input transition, as the timing model has it:
# delay from the port to the register, less the capture clock's network
# delay, plus the setup time of the register
proc setup_requirement {port transition clock} {
    global corner
    # sta runs the body of with_output_to_variable in a frame of its own
    set command [list report_checks -${transition}_from [get_ports $port] -to [get_clocks $clock] \
        -path_delay max -scenes $corner -format full -digits 5]
    with_output_to_variable text $command
    if {[string match "*No paths found*" $text]} { return "" }
    set start ""
    set arrival ""
    set latency ""
    set margin ""
    foreach line [split $text \n] {
        if {$start eq ""} {
            if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+) [\^v] (\S+) \(in\)$} $line -> time name] && $name eq $port} {
                set start $time
            }
        } elseif {$arrival eq ""} {
            regexp {^\s*([-0-9.]+)\s+data arrival time$} $line -> arrival
        } elseif {$latency eq ""} {
            if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+max_delay$} $line]} { return exception }
            regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)$} $line -> latency
        } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+(library setup time|clock gating setup time)$} $line -> margin]} {
            break
        }
    }
    if {$margin eq ""} { error "report_ports.tcl: no setup check in the path from $port ($transition) to $clock:\n$text" }
    return [expr {$arrival - $start - $latency - $margin}]
}

# latest arrival of one output transition after the launching clock edge
proc clock_to_output {port transition clock} {
    global corner
    set command [list report_checks -from [get_clocks $clock] -${transition}_to [get_ports $port] \
        -path_delay max -scenes $corner -format full -digits 5]
    with_output_to_variable text $command
    if {[string match "*No paths found*" $text]} { return "" }
    set edge ""
    set arrival ""
    foreach line [split $text \n] {
        if {$edge eq ""} {
            regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)$} $line -> edge
        } elseif {[regexp {^\s*([-0-9.]+)\s+data arrival time$} $line -> arrival]} {
            break
        }
    }
    if {$arrival eq ""} { error "report_ports.tcl: no clocked path from $clock to $port ($transition):\n$text" }
    return [expr {$arrival - $edge}]
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clocks} { lappend inputs $name }
}
set inputs [lsort $inputs]
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]

# setup requirements, with the derates
foreach port $inputs {
    foreach clock $clocks {
        foreach transition {rise fall} {
            set value [setup_requirement $port $transition $clock]
            if {$value eq "exception"} {
                puts "exception $port $transition $clock"
            } elseif {$value ne ""} {
                puts [format "setup %s %s %s %.5f" $port $transition $clock $value]
            }
        }
    }
}

foreach port $outputs {
    foreach clock $clocks {
        foreach transition {rise fall} {
            set derated($port,$clock,$transition) [clock_to_output $port $transition $clock]
        }
    }
}

# The model's clock-to-output arcs leave out the late derate that its setup
# arcs keep, so they are measured again without derates and printed with the
# derated figure beside them.
unset_timing_derate
foreach port $outputs {
    foreach clock $clocks {
        foreach transition {rise fall} {
            set value [clock_to_output $port $transition $clock]
            if {$value eq "" && $derated($port,$clock,$transition) eq ""} continue
            if {$value eq "" || $derated($port,$clock,$transition) eq ""} {
                error "report_ports.tcl: $port ($transition) from $clock is timed with only one of the derate settings"
            }
            puts [format "clock_to_output %s %s %s %.5f %.5f" $port $transition $clock $value \
                $derated($port,$clock,$transition)]
        }
    }
}
