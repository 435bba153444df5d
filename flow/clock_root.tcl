set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# logic band between the macro rows
set band_bottom [expr {[$core yMin] / double($units)}]
set band_top [expr {[$core yMax] / double($units)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set band_bottom [expr {max($band_bottom, [$box yMax] / double($units))}]
    } else {
        set band_top [expr {min($band_top, [$box yMin] / double($units))}]
    }
}
set root_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}]
set root_y [expr {($band_bottom + $band_top) / 2.0}]

# root buffer of clk
# The clock pin lies in the south pin gap, east of the centre, so the tree is
# started from a buffer at the centre of the logic band, behind the pin's own
# buffer. It is kept out of
# the tree builder's and the repairs' hands.
# The buffer at the clk pin (flow/port_drivers.tcl) drives the net that the
# root buffer takes over.
source [file join [file dirname [info script]] port_trace.tcl]
lassign [clk_pin_buffer clock_root.tcl] pin_buffer pin_net
unset_dont_touch $pin_buffer
set clock_root [insert_buffer -net $pin_net -buffer_cell sg13g2_buf_8 -buffer_name clk_root \
    -net_name clk_root -location [list $root_x $root_y]]
set_dont_touch [list $pin_buffer $clock_root]
puts [format "clock root %s at (%.2f, %.2f), band %.2f to %.2f" [get_full_name $clock_root] \
    $root_x $root_y $band_bottom $band_top]


