source [file join [file dirname [info script]] port_trace.tcl]

proc pin_centre {block name} {
    set bterm [$block findBTerm $name]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} { error "port_registers.tcl: port $name has no pin yet" }
    set box [[lindex $pins 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# east outputs and their registers
set pairs {}
set taken {}
foreach port [get_ports out_*] {
    if {[get_property $port direction] ne "output"} continue
    set name [get_full_name $port]
    set chain [port_chain $port]
    if {[llength $chain] == 0} { error "port_registers.tcl: $name is not driven from a register through buffers only" }
    set register [lindex $chain 0]
    set register_name [get_full_name $register]
    if {[dict exists $taken $register_name]} {
        error "port_registers.tcl: $register_name drives both [dict get $taken $register_name] and $name"
    }
    dict set taken $register_name $name
    lassign [pin_centre $block $name] x y
    lappend pairs [list $name [$block findInst $register_name] $x $y]
}
if {[llength $pairs] == 0} { error "port_registers.tcl: no output port matches out_*" }

# Room is kept on the pin side of each register for the port driver, as wide
# as the widest buffer of the library.
set spare 0
foreach cell [get_lib_cells */*] {
    if {![get_property $cell is_buffer]} continue
    set master [[ord::get_db] findMaster [get_name $cell]]
    if {$master ne "NULL"} { set spare [expr {max($spare, [$master getWidth])}] }
}
if {$spare == 0} { error "port_registers.tcl: no buffer in the library" }

# free span of each row
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows $row [list [$box xMin] [$box xMax]]
}

# Each register goes to the end of the row nearest its pin, beside any
# register already there. Rows are cut around the macro halos, so a row end
# is always clear of them.
foreach pair [lsort -integer -index 3 $pairs] {
    lassign $pair name inst pin_x pin_y
    set width [[$inst getMaster] getWidth]
    set best ""
    dict for {row span} $rows {
        lassign $span left right
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set east [expr {$pin_x >= ([$box xMin] + [$box xMax]) / 2}]
        if {$east} {
            set x [expr {$origin + (($right - $spare - $width - $origin) / $site) * $site}]
        } else {
            set x [expr {$origin + (($left + $spare - $origin + $site - 1) / $site) * $site}]
        }
        if {$x < $left || $x + $width > $right} continue
        set cost [expr {abs($x + $width / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $x $east] }
    }
    if {$best eq ""} { error "port_registers.tcl: no row has room for [$inst getName]" }
    lassign $best cost row x east
    if {$east} {
        dict set rows $row [list [lindex [dict get $rows $row] 0] $x]
    } else {
        dict set rows $row [list [expr {$x + $width}] [lindex [dict get $rows $row] 1]]
    }

    # fixed through global placement, so that the logic around is placed for it
    set y [[$row getBBox] yMin]
    place_inst -name [$inst getName] -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -orientation [$row getOrient] -status FIRM
    puts [format "port register %s for %s at (%.2f, %.2f), %.1f um from the pin" [$inst getName] $name \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double($cost) / $units}]]
}
