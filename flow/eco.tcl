source $env(LVA_ROOT)/flow/corners.tcl
read_db $env(RESULTS_DIR)/5_3_fillcell.odb
foreach corner $env(CORNERS) {
    read_spef -corner $corner $env(SPEF_DIR)/$corner.spef
}
set ::clock_tree_built 1
source constraints/flow.sdc
set block [ord::get_db_block]

# figures before
set report [open $env(FLOW_DIR)/eco.rpt w]
proc worst {check corner} {
    set path [lindex [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack] 0]
    if {$path eq ""} { error "eco.tcl: no $check path at corner $corner" }
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
proc figures {report stage} {
    foreach {check corner} {min fast max slow} {
        lassign [worst $check $corner] slack endpoint
        puts $report [format "%-6s %-5s corner %-4s worst slack %7.3f ns at %s" $stage \
            [expr {$check eq "min" ? "hold" : "setup"}] $corner $slack $endpoint]
    }
    puts $report [format "%-6s instances %d" $stage [llength [[ord::get_db_block] getInsts]]]
}
figures $report before

# repair with the placement of every other cell held
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
source $env(LVA_ROOT)/flow/fastroute.tcl
global_route -start_incremental

# Setup first, with the extracted wires: a weak gate on a long net can read
# well above the flow's margin at global route and below it once extracted
# (run 097).
repair_timing -setup -setup_margin $env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $env(ECO_HOLD_MARGIN) -setup_margin 0.0 -verbose
detailed_placement
check_placement

# wires of every net on a new or moved cell are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $report [format "eco    %d nets routed again" [dict size $touched]]
global_route -end_incremental
detailed_route -output_drc $env(FLOW_DIR)/eco_drc.rpt -verbose 1
filler_placement $env(FILL_CELLS)
global_connect
check_antennas
write_db $env(RESULTS_DIR)/5_4_eco.odb
write_def $env(FLOW_DIR)/eco.def
puts $report [format "after  instances %d" [llength [$block getInsts]]]
close $report
