# SRAM clock lead (specification, section Speed grades, subsection Plan):
# once the tree is built and balanced, the clock pins of the SRAMs in
# LVA_SRAM_LEAD_MACROS are taken off their leaves and given a small tree of
# their own from the buffer at the clk pin, ahead of the root buffer: for
# each macro a trunk buffer beside the pin buffer and a second buffer
# halfway to the macro. The tree of the registers stays as built. The stage
# fails if a pin leads its old leaf by less than LVA_SRAM_CLOCK_LEAD_MIN ns
# at the slow corner. Run after the tree, before its repair.
set lead_min $::env(LVA_SRAM_CLOCK_LEAD_MIN)
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_16
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# rising clock arrival at a pin, late, at the slow corner
proc tap_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "sram_clock_tap.tcl: no rising clk arrival at [get_full_name $pin]"
    }
    return $late
}

estimate_parasitics -placement
set pins {}
foreach macro $::env(LVA_SRAM_LEAD_MACROS) {
    foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
        lappend pins [get_pins [get_full_name $cell]/A_CLK]
    }
}
if {[llength $pins] == 0} { error "sram_clock_tap.tcl: no clock pin of $::env(LVA_SRAM_LEAD_MACROS)" }

source [file join [file dirname [info script]] port_trace.tcl]
lassign [clk_pin_buffer sram_clock_tap.tcl] pin_buffer pin_net

set before {}
foreach pin $pins { dict set before [get_full_name $pin] [list [get_full_name [get_nets -of_objects $pin]] [tap_arrival $pin]] }

# a buffer for each macro halfway between the pin buffer and the macro's
# clock pin, so that the long wire is cut in two
lassign [[$block findInst [get_full_name $pin_buffer]] getLocation] px py
set taps {}
foreach pin $pins {
    set macro [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [[$macro findITerm A_CLK] getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 + $px) / 2.0 / $units}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0 + $py) / 2.0 / $units}]
    lappend taps [insert_buffer -load_pins $pin -buffer_cell $tap_cell -buffer_name clk_lead -net_name clk_lead \
        -location [list $x $y]]
}

# their inputs moved onto the pin buffer's net, each behind a trunk buffer
# of its own beside the pin buffer, which drives the long wire to its macro
unset_dont_touch $pin_buffer
set trunks {}
foreach tap $taps {
    set input [get_pins -of_objects $tap -filter direction==input]
    disconnect_pin [get_full_name [get_nets -of_objects $input]] $input
    connect_pin [get_full_name $pin_net] $input
    lappend trunks [insert_buffer -load_pins $input -buffer_cell $trunk_cell -buffer_name clk_lead_trunk \
        -net_name clk_lead_trunk -location [list [expr {$px / double($units)}] [expr {$py / double($units)}]]]
}
set_dont_touch [concat [list $pin_buffer] $trunks $taps]

estimate_parasitics -placement
set short {}
foreach pin $pins {
    lassign [dict get $before [get_full_name $pin]] leaf arrival
    set now [tap_arrival $pin]
    puts [format "SRAM clock lead %s: %.3f ns, clock %.3f ns in place of %.3f ns on leaf %s" [get_full_name $pin] \
        [expr {$arrival - $now}] $now $arrival $leaf]
    if {$arrival - $now < $lead_min} { lappend short [get_full_name $pin] }
}
if {[llength $short]} { error "sram_clock_tap.tcl: lead below $lead_min ns at $short" }
