# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails and TopMetal1 north to south with the block pins
# The rails are fed by stacked vias under every TopMetal1 stripe.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 25.2 -offset 6.3
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Metal5 east to west over the logic
# Metal5 runs parallel to the rails and crosses the rails' via stacks, so each
# stripe is centred on a rail of its own net (VDD rails repeat every two rows)
# to avoid shorts. It is a grid of its own because Metal5 stripes in the rail
# grid stop the grid builder with unrepairable channels (PDN-0179).
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]
set first_row [lindex [lsort -integer -index 0 [lmap row [$block getRows] {
    list [[$row getBBox] yMin] [$row getOrient] [[$row getBBox] getDY]
}]] 0]
lassign $first_row row_bottom row_orient row_height
set row_bottom [expr {$row_bottom / double($units)}]
set row_height [expr {$row_height / double($units)}]
set power_rail [expr {$row_orient eq "R0" ? $row_bottom + $row_height : $row_bottom}]
set stripe_width 2.0
set stripe_offset [expr {fmod($power_rail - $core_bottom, 2 * $row_height) + 2 * $row_height - $stripe_width / 2}]
define_pdn_grid -name band_grid -voltage_domains CORE
add_pdn_stripe -grid band_grid -layer Metal5 -width $stripe_width -pitch [expr {14 * $row_height}] \
    -offset $stripe_offset -starts_with POWER
add_pdn_connect -grid band_grid -layers {Metal5 TopMetal1}

# SRAM grid
# The macros bring VDD!, VDDARRAY! and VSS! as upright Metal4 straps, which only
# Metal5 stripes across the macro can reach.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -halo {2.0 2.0 2.0 2.0} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 25.2 -offset 6.3
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
