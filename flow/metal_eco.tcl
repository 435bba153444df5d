source $env(LVA_ROOT)/flow/corners.tcl
read_db $env(BASE_ODB)
read_sdc $env(BASE_SDC)
set block [ord::get_db_block]
set report [open $env(ECO_REPORT) w]
puts $report "base $env(BASE_ODB)\npatch $env(ECO_PATCH)\n"

proc step_done {name} {
    global report step_start
    set now [clock milliseconds]
    puts $report [format "step %-14s %8.1f s" $name [expr {($now - $step_start) / 1000.0}]]
    flush $report
    set step_start $now
}
set step_start [clock milliseconds]

# cells of the base, to prove at the end that the change added none
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# patch
set patch [open $env(ECO_PATCH)]
set lines {}
set number 0
while {[gets $patch line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {[llength $words] == 0} continue
    switch -- [lindex $words 0]/[llength $words] {
        net/2 - connect/4 { lappend lines $number $words }
        default { error "metal_eco.tcl: $env(ECO_PATCH) line $number is neither 'net NAME' nor 'connect INSTANCE PIN NET': $line" }
    }
}
close $patch
if {[llength $lines] == 0} { error "metal_eco.tcl: $env(ECO_PATCH) holds no change" }

# connections
source $env(LVA_ROOT)/flow/fastroute.tcl
global_route -start_incremental

set touched {}
set cells {}
set created {}
foreach {number words} $lines {
    set where "$env(ECO_PATCH) line $number"
    if {[lindex $words 0] eq "net"} {
        set name [lindex $words 1]
        if {[$block findNet $name] ne "NULL"} { error "metal_eco.tcl: $where: net $name exists already" }
        dict set created $name [odb::dbNet_create $block $name]
        puts $report "new net $name"
        continue
    }

    lassign $words - instance_name pin_name net_name
    set inst [$block findInst $instance_name]
    if {$inst eq "NULL"} { error "metal_eco.tcl: $where: no instance $instance_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "metal_eco.tcl: $where: $instance_name has no pin $pin_name" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "metal_eco.tcl: $where: no net $net_name" }
    # a clock pin may join a leaf net of the clock tree; every other pin a signal net
    set kinds [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? {SIGNAL CLOCK} : {SIGNAL}}]
    if {[$net isSpecial] || [$net getSigType] ni $kinds} { error "metal_eco.tcl: $where: $net_name is not a [join $kinds { or }] net" }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getId] == [$net getId]} { error "metal_eco.tcl: $where: $instance_name/$pin_name is on $net_name already" }

    # An output may only drive a net that has no driver yet, and only a spare
    # or a load that the patch moves may leave its net.
    if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { error "metal_eco.tcl: $where: $net_name has a driver, [[$other getInst] getName]/[[$other getMTerm] getName]" }
        }
        if {[llength [$net getBTerms]] > 0} { error "metal_eco.tcl: $where: $net_name is a port net" }
    } elseif {![$iterm isInputSignal]} {
        error "metal_eco.tcl: $where: $instance_name/$pin_name is not a signal pin"
    }

    # spares and their tie nets are held, so the hold is lifted for the edit
    $inst setDoNotTouch 0
    foreach side [list $old $net] {
        if {$side eq "NULL" || [dict exists $touched [$side getName]]} continue
        dict set touched [$side getName] [list $side [$side isDoNotTouch]]
        $side setDoNotTouch 0
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    dict set cells $instance_name 1
    puts $report [format "connect %s/%s from %s to %s" $instance_name $pin_name \
        [expr {$old eq "NULL" ? "nothing" : [$old getName]}] $net_name]
}

# every touched net keeps exactly one driver, and a new net gets loads
dict for {name entry} $touched {
    lassign $entry net held
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    # A spare cluster's tie net may lose all its loads when the patch takes
    # every spare pin off it; the tie cell then stays in place, unloaded.
    set tie_only [expr {$drivers == 1 && $loads == 0 && [string match spare_*_tie $name]}]
    if {($drivers != 1 || $loads == 0) && !$tie_only} {
        error "metal_eco.tcl: after the patch $name has $drivers drivers and $loads loads"
    }
    if {$tie_only} { puts $report "tie net $name left without loads" }
    if {$held} { $net setDoNotTouch 1 }
}
dict for {name net} $created {
    if {![dict exists $touched $name]} { error "metal_eco.tcl: new net $name is connected to nothing" }
}
foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {[string match spare_* $name]} { $inst setDoNotTouch 1 }
}

# only the wires of the touched nets are removed
set rerouted 0
dict for {name entry} $touched {
    set wire [[lindex $entry 0] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts $report [format "\n%d nets touched, %d of them with wires removed, %d cells touched" \
    [dict size $touched] $rerouted [dict size $cells]]
write_db $env(RESULTS_DIR)/5_eco_1_connect.odb
step_done connect

# global route of the touched nets
global_route -end_incremental
write_db $env(RESULTS_DIR)/5_eco_2_grt.odb
step_done global_route

# Antennas are repaired with metal bridges alone, because a metal-only change
# must not add diodes.
repair_antennas -jumper_only
detailed_route -output_drc $env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$env(ECO_ROUTE_OPTIONS)
write_db $env(RESULTS_DIR)/5_eco_3_route.odb
step_done detailed_route

set antenna_violations [check_antennas -report_file $env(REPORTS_DIR)/5_eco_antennas.log]
puts $report "antenna violations $antenna_violations"
step_done antennas

# the same cells, with the same masters, as in the base
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} { lappend changed $name }
    dict unset masters $name
}
set changed [concat $changed [dict keys $masters]]
puts $report "cells added, removed or resized [llength $changed]"
close $report
if {[llength $changed] > 0} { error "metal_eco.tcl: the change added, removed or resized [llength $changed] cells: [lrange $changed 0 9]" }
if {$antenna_violations > 0} { error "metal_eco.tcl: $antenna_violations antenna violations after the detailed route" }

write_db $env(RESULTS_DIR)/6_1_fill.odb
