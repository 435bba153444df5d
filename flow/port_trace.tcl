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

# the buffer that each input port drives alone, as the port buffering leaves it
proc input_port_buffers {} {
    set buffers {}
    foreach port [all_inputs] {
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter direction==input]
        if {[llength $loads] != 1} continue
        set cell [get_cells -of_objects $loads]
        if {[get_property $cell is_buffer]} { lappend buffers $cell }
    }
    return $buffers
}

# the buffer at the clk pin (flow/port_drivers.tcl) and the net that it drives
proc clk_pin_buffer {caller} {
    set loads [get_pins -of_objects [get_nets clk] -filter direction==input]
    if {[llength $loads] != 1 || ![string match clk_pin* [get_full_name [get_cells -of_objects $loads]]]} {
        error "$caller: clk does not end at its pin buffer"
    }
    set buffer [get_cells -of_objects $loads]
    return [list $buffer [get_nets -of_objects [get_pins -of_objects $buffer -filter direction==output]]]
}
