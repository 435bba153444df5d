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
set pin_loads [get_pins -of_objects [get_nets clk] -filter direction==input]
if {[llength $pin_loads] != 1 || ![string match clk_pin* [get_full_name [get_cells -of_objects $pin_loads]]]} {
    error "clock_root.tcl: clk does not end at its pin buffer"
}
set pin_net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin_loads] -filter direction==output]]
set clock_root [insert_buffer -net $pin_net -buffer_cell sg13g2_buf_8 -buffer_name clk_root \
    -net_name clk_root -location [list $root_x $root_y]]
set_dont_touch $clock_root
puts [format "clock root %s at (%.2f, %.2f), band %.2f to %.2f" [get_full_name $clock_root] \
    $root_x $root_y $band_bottom $band_top]


# The read data of the 512 x 32 SRAMs comes 6.38 to 6.55 ns after their clock
# at the slow corner, 6.70 to 6.88 ns with the 5% derate, which leaves no
# room in the 6.944 ns period with its 0.25 ns uncertainty. Their clock pins
# are given a latency below the registers' that the tree builder builds as
# skew, so that the SRAMs are clocked earlier than the registers that take
# their read data (specification, section Speed grades, subsection SRAM clock
# lead).
set lead_pins {}
foreach macro $::env(LVA_SRAM_LEAD_MACROS) {
    foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
        lappend lead_pins [get_pins [get_full_name $cell]/A_CLK]
    }
}
if {[llength $lead_pins] == 0} { error "clock_root.tcl: no clock pin of $::env(LVA_SRAM_LEAD_MACROS)" }
set_clock_latency -$::env(LVA_SRAM_CLOCK_LEAD) $lead_pins
puts [format "SRAM clock lead %.3f ns on %d clock pins of %s" $::env(LVA_SRAM_CLOCK_LEAD) [llength $lead_pins] $::env(LVA_SRAM_LEAD_MACROS)]
