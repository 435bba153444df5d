set results $env(RESULTS)
set sram_macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set faults 0

read_lef $env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $env(SRAM_DIR)/lef/$macro.lef
}
read_liberty $env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $sram_macros {
    read_liberty $env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_db $results/3_place.odb

# object queries of the constraints must find something
# The query commands are wrapped while each mode's file is read, so that a
# name that matches nothing stops the flow instead of passing as a warning.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query lva_$query
    proc $query {args} [format {
        set found [lva_%1$s {*}$args]
        if {[lsearch -regexp $args {^-(of_objects|filter|quiet)$}] < 0} {
            foreach pattern [concat {*}[lsearch -all -inline -not -regexp $args {^-}]] {
                if {[llength [lva_%1$s -quiet $pattern]] == 0} {
                    lappend ::unmatched "%1$s $pattern"
                }
            }
        }
        return $found
    } $query]
}

# the functional mode of each speed grade, and scan shift
foreach mode {func-144 func-120 shift} {
    read_sdc constraints/$mode.sdc
    foreach entry $unmatched {
        puts "FAIL $mode: constraint matches nothing: $entry"
        incr faults
    }
    set unmatched {}

    # every endpoint constrained, every register clocked
    if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -generated_clocks -loops]} {
        puts "FAIL $mode: check_setup found unconstrained points"
        incr faults
    }

    # The spare flip-flops' clock pins are tied low until a metal change uses them.
    set spares 0
    set unclocked {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[llength [get_property $pin clocks]]} continue
        if {[string match spare_* [get_full_name $pin]]} {
            incr spares
        } else {
            lappend unclocked [get_full_name $pin]
        }
    }
    if {[llength $unclocked]} {
        puts "FAIL $mode: [llength $unclocked] register clock pins without a clock: [lrange $unclocked 0 4]"
        incr faults
    }
    puts "$mode: $spares spare register clock pins tied low"
}

# macros legal and every cell placed
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL macro [$inst getName] leaves the core"
        incr faults
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            puts "FAIL macro [$inst getName] overlaps [$other getName]"
            incr faults
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    puts "FAIL check_placement: $message"
    incr faults
}

# every supply pin on its net, and each net in one piece
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        if {[$term getNet] eq "NULL"} {
            puts "FAIL supply pin [$inst getName]/[$mterm getName] is unconnected"
            incr faults
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL power grid $net: $message"
        incr faults
    }
}

if {$faults > 0} {
    error "check_place.tcl: $faults faults in the placed design"
}
puts "placed design: constraints match, every endpoint constrained, macros legal, supplies connected"
