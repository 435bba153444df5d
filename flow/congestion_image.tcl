# Pictures of a placed layout before detailed routing: the cells, and the
# routing congestion of a global route that OpenROAD draws on the same DEF
# with the flow's layers and reserves (flow/fastroute.tcl). The congestion is
# OpenROAD's estimate, not the flow router's, and is read as a map of where
# the wires crowd.
read_lef $env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $env(SRAM_DIR)/lef/RM_IHPSG13_1P_*.lef] {
    if {[regexp {(512x32|256x48|256x16)_c2} $lef]} { read_lef $lef }
}
read_def $env(DEF)
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $env(LVA_ROOT)/flow/fastroute.tcl
global_route -congestion_report_file $env(IMAGE_DIR)/congestion.rpt -allow_congestion

set cells $env(IMAGE_DIR)/cells.png
set congestion $env(IMAGE_DIR)/congestion.png
file delete -force $cells $congestion
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    save_image -width 800 $cells
    gui::set_heatmap Routing rebuild
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::dump_heatmap Routing $env(IMAGE_DIR)/congestion.csv
    save_image -width 800 $congestion
} false
foreach image [list $cells $congestion] {
    if {![file exists $image]} { error "congestion_image.tcl: no picture written to $image" }
}
puts "images: $cells $congestion"
