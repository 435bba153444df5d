source [file join [file dirname [info script]] port_registers.tcl]

# The clusterer's edge-flag rows feed two selections over the whole map, and
# the vertical wires between their flip-flops crowd Metal2 beyond its global
# route capacity. A site of padding on each side spreads them.
set flag_rows [get_cells -quiet u_clusterer.g_edge_row*]
if {[llength $flag_rows] == 0} { error "pre_global_place.tcl: no edge-flag row register found" }
set_placement_padding -instances $flag_rows -left 1 -right 1
puts "pre_global_place.tcl: padding on [llength $flag_rows] edge-flag row registers"
