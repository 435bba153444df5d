source [file join [file dirname [info script]] port_registers.tcl]

# The clusterer's edge-flag rows feed two selections over the whole map, and
# the vertical wires between their flip-flops crowd Metal2 beyond its global
# route capacity. A site of padding on each side spreads them.
set flag_rows [get_cells -quiet u_clusterer.g_edge_row*]
if {[llength $flag_rows] == 0} { error "pre_global_place.tcl: no edge-flag row register found" }
set_placement_padding -instances $flag_rows -left 1 -right 1
puts "pre_global_place.tcl: padding on [llength $flag_rows] edge-flag row registers"

# A buffer at every port, inserted here with the flow's own port buffering
# turned off (DONT_BUFFER_PORTS). The output buffers are kept from the
# timing-driven placement's repairs: at 144 MHz these replaced a scan
# output's buffer by a pair of inverters, and flow/port_drivers.tcl needs a
# buffer of its own at each output to place and size. The input buffers are
# kept from the flow's removal of buffers ahead of placement, which would
# otherwise take them out again; flow/port_drivers.tcl frees them after
# global placement, so that the later repairs may size them.
buffer_ports
set kept 0
foreach port [all_outputs] {
    set drivers [get_pins -of_objects [get_nets -of_objects $port] -filter direction==output]
    if {[llength $drivers] != 1 || ![get_property [get_cells -of_objects $drivers] is_buffer]} {
        error "pre_global_place.tcl: [get_full_name $port] is not driven by a buffer after buffer_ports"
    }
    set_dont_touch [get_cells -of_objects $drivers]
    incr kept
}
set inputs [input_port_buffers]
set_dont_touch $inputs
puts "pre_global_place.tcl: $kept output port buffers kept from the repairs, [llength $inputs] input port buffers kept from removal"
