read_lef $env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $env(SRAM_DIR)/lef/RM_IHPSG13_1P_*.lef] {
    if {[regexp {(512x32|256x48|256x16)_c2} $lef]} { read_lef $lef }
}
read_def $env(DEF)

# small enough for the README
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $env(FLOW_DIR)/layout.png
