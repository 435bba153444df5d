# cells from the register that drives an output port to the port, through
# buffers only, or none where other logic lies between
proc port_chain {port} {
    set chain {}
    set net [get_nets -of_objects $port]
    while {1} {
        set drivers [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} { return {} }
        set cell [get_cells -of_objects $drivers]
        set chain [linsert $chain 0 $cell]
        if {[get_property $cell is_sequential]} { return $chain }
        if {![get_property $cell is_buffer]} { return {} }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    }
}
