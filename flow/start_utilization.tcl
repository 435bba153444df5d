set utilization 0.53
set aspect 1.6
set margin 20.0
set site_width 0.48
set row_height 3.78

read_lef $env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $env(SRAM_DIR)/lef/RM_IHPSG13_1P_*.lef] {
    if {[regexp {(512x32|256x48|256x16)_c2} $lef]} { read_lef $lef }
}
read_verilog $env(SYNTH_NETLIST)
link_design $env(DESIGN_TOP)

# Flops count at the area of the scan twin that the scan swap puts in, so
# that the starting utilization holds for the scan netlist.
set db [ord::get_db]
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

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

# Rows near the ideal height are tried with the width that keeps the die at
# 1.6:1, and the count closest to the target utilization is kept.
set core_left [expr {ceil($margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($margin / $row_height) * $row_height}]
set used_area [expr {$cell_area + $macro_area}]
set ideal_height [expr {sqrt($used_area / $utilization / $aspect)}]
set best {}
for {set rows [expr {int($ideal_height / $row_height) - 10}]} {$rows <= int($ideal_height / $row_height) + 10} {incr rows} {
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_bottom + $core_height + $margin}]
    set sites [expr {round(($aspect * $die_height - $core_left - $margin) / $site_width)}]
    set core_width [expr {$sites * $site_width}]
    set start_utilization [expr {100.0 * $used_area / ($core_width * $core_height)}]
    set error [expr {abs($start_utilization - 100.0 * $utilization)}]
    if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error $rows $sites $core_width $core_height $start_utilization]
    }
}
lassign $best error rows sites core_width core_height start_utilization
set die_width [expr {$core_left + $core_width + $margin}]
set die_height [expr {$core_bottom + $core_height + $margin}]

puts [format "cells %d, flops %d (counted as scan flops)" $cells $flops]
puts [format "standard cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts [format "core %.2f x %.2f um (%d rows of %d sites), die %.2f x %.2f um, aspect %.3f" \
    $core_width $core_height $rows $sites $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "starting utilization %.2f%%" $start_utilization]

set out [open $env(FLOORPLAN_MK) w]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $core_left $core_bottom \
    [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
puts $out [format "export LVA_START_UTILIZATION = %.2f" $start_utilization]
close $out
