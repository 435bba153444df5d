read_lef $env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $env(SRAM_DIR)/lef/RM_IHPSG13_1P_*.lef] {
    if {[regexp {(512x32|256x48|256x16)_c2} $lef]} { read_lef $lef }
}
read_verilog $env(SYNTH_NETLIST)
link_design $env(DESIGN_TOP)

# Flops count at the area of the scan twin that the scan swap puts in, so
# that the figure holds for the scan netlist.
set db [ord::get_db]
source [file join [file dirname [info script]] scan_twins.tcl]

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / 1.0e6}
}

set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    incr cells
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
        incr flops
    } elseif {[$master findMTerm SCD] ne "NULL"} {
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# frozen core from flow/outline.mk
lassign $env(DIE_AREA) die_left die_bottom die_right die_top
lassign $env(CORE_AREA) core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "cells %d, flops %d (counted as scan flops)" $cells $flops]
puts [format "standard cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um (fixed)" [expr {$die_right - $die_left}] \
    [expr {$die_top - $die_bottom}] [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts [format "starting utilization %.2f%%" $start_utilization]
