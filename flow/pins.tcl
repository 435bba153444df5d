set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set clearance 5.0

# the widest gap in each macro row
set rows {R0 {} MX {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$inst getOrient] [list [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}] \
        [expr {[$box yMin] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
foreach orient {R0 MX} {
    set widest 0.0
    set previous_right [expr {[$core xMin] / double($units)}]
    foreach macro [lsort -real -index 0 [dict get $rows $orient]] {
        lassign $macro left right
        if {$left - $previous_right > $widest} {
            set widest [expr {$left - $previous_right}]
            set gap($orient) [list [expr {$previous_right + $clearance}] [expr {$left - $clearance}]]
        }
        set previous_right $right
    }
    if {$widest <= 2 * $clearance} { error "pins.tcl: the $orient macro row leaves no gap for pins" }
}
set band_bottom [tcl::mathfunc::max {*}[lmap macro [dict get $rows MX] { lindex $macro 3 }]]
set band_top [tcl::mathfunc::min {*}[lmap macro [dict get $rows R0] { lindex $macro 2 }]]
set band_bottom [expr {$band_bottom + $clearance}]
set band_top [expr {$band_top - $clearance}]

# ports by interface
set north {}
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob -- $name {
        ref_* { lappend north $name }
        vec_* { lappend west $name }
        out_* { lappend east $name }
        default { lappend south $name }
    }
}

set_io_pin_constraint -pin_names $north -region top:[join $gap(R0) -]
set_io_pin_constraint -pin_names $south -region bottom:[join $gap(MX) -]
set_io_pin_constraint -pin_names $west -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east -region right:$band_bottom-$band_top
puts [format "pins: north %d over %.1f-%.1f, south %d over %.1f-%.1f, west %d and east %d over %.1f-%.1f" \
    [llength $north] {*}$gap(R0) [llength $south] {*}$gap(MX) [llength $west] [llength $east] $band_bottom $band_top]
