source [file join [file dirname [info script]] port_trace.tcl]

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# drivers beside their registers, on the pin side
set drivers {}
foreach port [get_ports out_*] {
    if {[get_property $port direction] ne "output"} continue
    set name [get_full_name $port]
    set chain [port_chain $port]
    if {[llength $chain] < 2} { error "port_drivers.tcl: $name is not driven from a register through a buffer" }
    set register [$block findInst [get_full_name [lindex $chain 0]]]
    set driver [$block findInst [get_full_name [lindex $chain end]]]
    if {[$register getPlacementStatus] ne "FIRM"} { error "port_drivers.tcl: [$register getName] was not placed for $name" }

    set box [$register getBBox]
    set east [expr {[[[lindex [[$block findBTerm $name] getBPins] 0] getBBox] xMin] >= [$box xMax]}]
    set width [[$driver getMaster] getWidth]
    set x [expr {$east ? [$box xMax] : [$box xMin] - $width}]
    place_inst -name [$driver getName] -location [list [expr {double($x) / $units}] [expr {double([$box yMin]) / $units}]] \
        -orientation [$register getOrient] -status PLACED
    $register setPlacementStatus PLACED
    lappend drivers $name [lindex $chain end]

    # The register's other loads, mostly the scan input of a chain neighbour
    # placed before the move, go behind a buffer beside it, so that the port
    # path sees only its own driver. The timing repair after the clock tree
    # removes such buffers, so they are kept from the repairs.
    set output [get_pins -of_objects [lindex $chain 0] -filter "direction==output"]
    set next [get_full_name [get_pins -of_objects [lindex $chain 1] -filter "direction==input"]]
    set others {}
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        if {[get_full_name $load] ne $next} { lappend others $load }
    }
    if {[llength $others]} {
        set x [expr {$east ? [$box xMin] - $width : [$box xMax]}]
        set isolation [insert_buffer -buffer_cell [get_name [get_lib_cells -of_objects [lindex $chain end]]] -load_pins $others \
            -buffer_name port_isolation -location [list [expr {double($x) / $units}] [expr {double([$box yMin]) / $units}]]]
        set_dont_touch $isolation
    }
}
estimate_parasitics -placement

# Each driver becomes the buffer with the earliest arrival at its port, with
# the constraints' load and the short wire, and is kept from later repairs.
foreach {name driver} $drivers {
    set port [get_ports $name]
    set best ""
    foreach cell [sta::find_equiv_cells [get_lib_cells -of_objects $driver]] {
        if {[get_property $cell dont_use]} continue
        replace_cell $driver $cell
        set arrival [get_property $port arrival_max]
        if {$best eq "" || $arrival < [lindex $best 0]} { set best [list $arrival $cell [get_property $port slew_max]] }
    }
    lassign $best arrival cell slew
    replace_cell $driver $cell
    set_dont_touch $driver
    puts [format "port driver %s for %s: %s, arrival %.3f ns, slew %.3f ns" [get_full_name $driver] $name [get_name $cell] $arrival $slew]
}
