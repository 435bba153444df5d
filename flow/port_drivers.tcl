source [file join [file dirname [info script]] port_trace.tcl]

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# The input port buffers were kept from the removal of buffers ahead of
# global placement (flow/pre_global_place.tcl); the repairs may size them
# from here on.
foreach buffer [input_port_buffers] {
    unset_dont_touch $buffer
}

# Drivers beside their registers, on the pin side. Both stay fixed, so that
# the detailed placer's improvement cannot move a register and leave its
# driver farther from the pin than the specification's 75 um (specification,
# Port drivers).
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
        -orientation [$register getOrient] -status FIRM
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

# free site of a row nearest a target, clear of the drivers already there
proc nearest_site {row target width taken} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set left [$box xMin]
    set right [expr {[$box xMax] - $width}]
    if {$right < $left} { return "" }
    set snapped [expr {$origin + round(double($target - $origin) / $site) * $site}]
    set candidates [list [expr {min(max($snapped, $left), $right)}]]
    foreach span $taken {
        lappend candidates [expr {[lindex $span 0] - $width}] [lindex $span 1]
    }
    set best ""
    foreach x $candidates {
        if {$x < $left || $x > $right} continue
        set free 1
        foreach span $taken {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0 }
        }
        if {$free && ($best eq "" || abs($x - $target) < abs($best - $target))} { set best $x }
    }
    return $best
}

# row and site nearest a pin, x plus y from the centres
proc pin_driver_place {block name width taken} {
    set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_taken [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
        set x [nearest_site $row [expr {$pin_x - $width / 2}] $width $row_taken]
        if {$x eq ""} continue
        set cost [expr {abs($x + $width / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $x] }
    }
    if {$best eq ""} { error "port_drivers.tcl: no row has room for the driver of $name" }
    return $best
}

# The other outputs get their driver in the core row nearest the pin. The
# port buffering before global placement leaves each port net with its
# driver alone.
set pin_order {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[string match out_* $name]} continue
    set net [get_nets -of_objects $port]
    set driver_pins [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver_pins] != 1 || [llength [get_pins -of_objects $net -filter "direction==input"]]} {
        error "port_drivers.tcl: $name is not driven by a buffer of its own"
    }
    set driver [get_cells -of_objects $driver_pins]
    if {![get_property $driver is_buffer]} { error "port_drivers.tcl: $name is driven by [get_full_name $driver], not a buffer" }
    set inst [$block findInst [get_full_name $driver]]
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} { error "port_drivers.tcl: [$inst getName] drives $name and is already fixed" }

    # provisional place for the sizing below
    lassign [pin_driver_place $block $name [[$inst getMaster] getWidth] {}] cost row x
    place_inst -name [$inst getName] -location [list [expr {double($x) / $units}] [expr {double([[$row getBBox] yMin]) / $units}]] \
        -orientation [$row getOrient] -status PLACED
    set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend pin_order [list $name $inst [$pin_box xMin] [$pin_box yMin]]
}

# A clock buffer at each clock pin (specification, sections Clocks and Port
# drivers), so that the chip's clock driver sees this buffer's input and a
# short wire, in place of the wire to the tree's root. It is placed with the
# output drivers in the row nearest its pin and kept from the tree builder
# and the repairs; the root buffer follows it (flow/clock_root.tcl).
set clock_pin_buffer sg13g2_buf_8
foreach clock {clk cfg_clk} {
    set buffer [insert_buffer -net $clock -buffer_cell $clock_pin_buffer -buffer_name ${clock}_pin -net_name ${clock}_pin]
    set_dont_touch $buffer
    set inst [$block findInst [get_full_name $buffer]]
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    lappend pin_order [list $clock $inst [$pin_box xMin] [$pin_box yMin]]
    puts "clock pin buffer [get_full_name $buffer] ($clock_pin_buffer) on $clock"
}
estimate_parasitics -placement

# Each east driver becomes the buffer with the earliest arrival at its port,
# with the constraints' load and the short wire, since the east budget leaves
# little to the block.
foreach {name driver} $drivers {
    set port [get_ports $name]
    unset_dont_touch $driver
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

# The other drivers sit at the end of long nets that the repairs have not
# yet buffered, so an arrival here says little. Each becomes the smallest
# buffer that keeps the transition at its port within 0.10 ns under the
# constraints' load, which leaves a third of the 0.15 ns bar to the routed
# wire. The transition at the driver's input is taken as the constraints'
# maximum for data nets, the most that the repairs leave on the net from the
# register, and not as the unrepaired net gives it: with that, release 1.4
# sized three scan output drivers buf_8 on estimates that no buffer met. The
# session ends with this step, so the assigned transitions go with it.
set transition_target 0.10
set driver_input_transition 0.6
foreach {name inst} [concat {*}[lmap item $pin_order { lrange $item 0 1 }]] {
    if {$name in {clk cfg_clk}} continue
    set driver [get_cells [$inst getName]]
    set port [get_ports $name]
    foreach scene [get_scenes *] {
        set_assigned_transition -scene [get_name $scene] $driver_input_transition [get_pins -of_objects $driver -filter direction==input]
    }
    unset_dont_touch $driver
    set sizes {}
    foreach cell [sta::find_equiv_cells [get_lib_cells -of_objects $driver]] {
        if {![get_property $cell dont_use]} { lappend sizes [list [get_property $cell area] $cell] }
    }
    set best ""
    foreach size [lsort -real -index 0 $sizes] {
        set cell [lindex $size 1]
        replace_cell $driver $cell
        set slew [get_property $port slew_max]
        if {$best eq "" || $slew < [lindex $best 1]} { set best [list $cell $slew] }
        if {$slew <= $transition_target} break
    }
    lassign $best cell slew
    replace_cell $driver $cell
    set_dont_touch $driver
    puts [format "port driver %s for %s: %s, slew %.3f ns" [get_full_name $driver] $name [get_name $cell] $slew]
}

# Drivers at the pins are fixed, in order of their pins along the edge so
# that neighbours keep their order. Each row's span, from its first driver
# to its last, is kept for the blockage below.
set taken {}
set spans [dict create]
foreach item [lsort -integer -index 3 [lsort -integer -index 2 $pin_order]] {
    lassign $item name inst
    set width [[$inst getMaster] getWidth]
    lassign [pin_driver_place $block $name $width $taken] cost row x
    set y [[$row getBBox] yMin]
    place_inst -name [$inst getName] -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -orientation [$row getOrient] -status FIRM
    dict lappend taken $row [list $x [expr {$x + $width}]]
    set right_x [expr {$x + $width}]
    set left_x $x
    if {[dict exists $spans $y]} {
        lassign [dict get $spans $y] first - last
        set left_x [expr {min($first, $x)}]
        set right_x [expr {max($last, $right_x)}]
    }
    dict set spans $y [list $left_x $y $right_x [expr {$y + [[$inst getMaster] getHeight]}]]
    puts [format "port driver %s for %s at (%.2f, %.2f), %.1f um from the pin" [$inst getName] $name \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double($cost) / $units}]]
}

# The detailed placer rejects a fixed cell under a hard placement blockage,
# so the drivers in the south pin gap are cut out of its blockage. Each row's
# cut-out runs from its first driver to its last, because the gaps between
# drivers must take fill cells: empty gaps of one or two sites left NWell and
# pSD notches that the DRC deck flags (run 093).
set boxes [dict values $spans]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] left bottom right top
    set inside {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} { lappend inside $box }
    }
    if {[llength $inside] == 0} continue

    set levels [list $bottom $top]
    foreach box $inside {
        lappend levels [expr {max([lindex $box 1], $bottom)}] [expr {min([lindex $box 3], $top)}]
    }
    set levels [lsort -integer -unique $levels]
    odb::dbBlockage_destroy $blockage
    set pieces 0
    foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
        set x $left
        foreach box [lsort -integer -index 0 $inside] {
            lassign $box x0 y0 x1 y1
            if {$y0 >= $high || $y1 <= $low} continue
            if {$x0 > $x} {
                odb::dbBlockage_create $block $x $low $x0 $high
                incr pieces
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $right} {
            odb::dbBlockage_create $block $x $low $right $high
            incr pieces
        }
    }
    puts [format "placement blockage (%.2f, %.2f) to (%.2f, %.2f): %d rows of port drivers cut out, %d pieces" \
        [expr {double($left) / $units}] [expr {double($bottom) / $units}] [expr {double($right) / $units}] \
        [expr {double($top) / $units}] [llength $inside] $pieces]
}
