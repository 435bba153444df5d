read_lef $env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $env(SRAM_DIR)/lef/RM_IHPSG13_1P_*.lef] {
    if {[regexp {(512x32|256x48|256x16)_c2} $lef]} { read_lef $lef }
}
read_def $env(DEF)

# The highlight of the spare clusters exists only while the GUI runs, so the
# picture is drawn inside it.
set image $env(FLOW_DIR)/layout.png
file delete -force $image
set spares [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] spare_*]
gui::show {
    foreach name $spares { gui::highlight_inst $name 0 }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false

    # small enough for the README
    save_image -width 800 $image
} false
if {![file exists $image]} { error "route_image.tcl: no picture written to $image" }
puts "image: $image, [llength $spares] spare cells highlighted"
