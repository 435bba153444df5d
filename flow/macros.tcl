set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

# placement grid
set site_width 0.48
set row_height 3.78
set macro_gap 10.08
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# find the macros by their wrapper instance
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_ref_(prev|next)_([0-2])\W+u_macro$} $name -> frame index]} {
        dict set memories ${frame}_$index $inst
    } elseif {[regexp {u_vector_pairs\W+u_macro$} $name]} {
        dict set memories vector_pairs $inst
    } elseif {[regexp {u_depth_map\W+u_macro$} $name]} {
        dict set memories depth_map $inst
    } else {
        error "macros.tcl: no place planned for macro $name"
    }
}
foreach key {prev_0 prev_1 prev_2 next_0 next_1 next_2 vector_pairs depth_map} {
    if {![dict exists $memories $key]} { error "macros.tcl: macro $key not found" }
}

proc macro_width {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}
proc macro_height {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}
proc snap {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

# north row, R0 with pins facing south: prev 0, prev 1, channel, next 0, next 1
set north_height [macro_height [dict get $memories prev_0]]
set north_y [snap [expr {$core_top - $north_height}] $core_bottom $row_height]
set x $core_left
foreach key {prev_0 prev_1} {
    set inst [dict get $memories $key]
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    set x [snap [expr {$x + [macro_width $inst] + $macro_gap}] $core_left $site_width]
}
set x [snap [expr {$core_right - [macro_width [dict get $memories next_1]]}] $core_left $site_width]
foreach key {next_1 next_0} {
    set inst [dict get $memories $key]
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    set x [snap [expr {$x - $macro_gap - [macro_width [dict get $memories next_0]]}] $core_left $site_width]
}

# south row, MX with pins facing north: vector pairs, prev 2, pin gap, next 2, depth-order map
set x $core_left
foreach key {vector_pairs prev_2} {
    set inst [dict get $memories $key]
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX -exact
    set x [snap [expr {$x + [macro_width $inst] + $macro_gap}] $core_left $site_width]
}
set depth_map [dict get $memories depth_map]
set x [snap [expr {$core_right - [macro_width $depth_map]}] $core_left $site_width]
place_macro -macro_name [$depth_map getName] -location [list $x $core_bottom] -orientation MX -exact
set next_2 [dict get $memories next_2]
set x [snap [expr {$x - $macro_gap - [macro_width $next_2]}] $core_left $site_width]
place_macro -macro_name [$next_2 getName] -location [list $x $core_bottom] -orientation MX -exact

# keep-outs, clipped to the core
dict for {key inst} $memories {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($units) - $halo_x}]
    set right [expr {[$box xMax] / double($units) + $halo_x}]
    set bottom [expr {[$box yMin] / double($units) - $halo_y}]
    set top [expr {[$box yMax] / double($units) + $halo_y}]
    set left [expr {max($left, $core_left)}]
    set bottom [expr {max($bottom, $core_bottom)}]
    set right [expr {min($right, $core_right)}]
    set top [expr {min($top, $core_top)}]
    odb::dbBlockage_create $block [expr {round($left * $units)}] [expr {round($bottom * $units)}] \
        [expr {round($right * $units)}] [expr {round($top * $units)}]
    puts [format "macro %-12s %-3s at (%.2f, %.2f) %s" $key [$inst getOrient] \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [$inst getName]]
}

# The lower part of the south pin gap keeps to the pins' wires. Registers
# placed there would lie out of reach of the spare clusters, which stand in
# the band above the gap.
set pin_gap_depth 90.72
set prev_2 [[dict get $memories prev_2] getBBox]
set gap_left [expr {[$prev_2 xMax] / double($units) + $halo_x}]
set gap_right [expr {[[$next_2 getBBox] xMin] / double($units) - $halo_x}]
odb::dbBlockage_create $block [expr {round($gap_left * $units)}] [expr {round($core_bottom * $units)}] \
    [expr {round($gap_right * $units)}] [expr {round(($core_bottom + $pin_gap_depth) * $units)}]
puts [format "pin gap kept free from %.2f to %.2f um, %.2f um deep" $gap_left $gap_right $pin_gap_depth]
