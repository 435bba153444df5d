# make eco-image writes doc/eco_layer_mode.png and doc/eco_layer_mode_zoom.png
# with this script from the final DEF of make metal-eco with
# flow/eco/layer_mode.eco and that of make base. Every cell and every wire of
# an unnamed net in the ECO's DEF is the base's, so they stand for the base.
read_lef $env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
set macro_lefs {}
foreach lef [glob $env(SRAM_DIR)/lef/RM_IHPSG13_1P_*.lef] {
    if {[regexp {(512x32|256x48|256x16)_c2} $lef]} { lappend macro_lefs $lef }
}
foreach lef $macro_lefs { read_lef $lef }
read_def $env(ECO_DEF)
set block [ord::get_db_block]

# The DEF reader keeps the escapes of bus brackets in instance names but not
# in net names, so both spellings are tried.
proc find_object {block kind name} {
    set object [$block find$kind $name]
    if {$object eq "NULL"} { set object [$block find$kind [string map {[ \\[ ] \\]} $name]] }
    return $object
}

# patch
set patch [open $env(ECO_PATCH)]
set created {}
set connects {}
set number 0
while {[gets $patch line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    switch -- [lindex $words 0]/[llength $words] {
        /0 continue
        net/2 { dict set created [lindex $words 1] 1 }
        connect/4 { lappend connects [lrange $words 1 3] }
        default { error "eco_image.tcl: $env(ECO_PATCH) line $number is neither 'net NAME' nor 'connect INSTANCE PIN NET': $line" }
    }
}
close $patch
if {[llength $connects] == 0} { error "eco_image.tcl: $env(ECO_PATCH) connects nothing" }

# nets that each moved pin leaves, from the base
set base_db [odb::dbDatabase_create]
odb::read_lef $base_db $env(PLATFORM_DIR)/lef/sg13g2_tech.lef
odb::read_lef $base_db $env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs { odb::read_lef $base_db $lef }
set base_block [[odb::read_def [$base_db getTech] $env(BASE_DEF)] getBlock]
set joined {}
set left {}
set cells {}
foreach connect $connects {
    lassign $connect instance_name pin_name net_name
    set inst [find_object $base_block Inst $instance_name]
    if {$inst eq "NULL"} { error "eco_image.tcl: the base has no instance $instance_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco_image.tcl: $instance_name has no pin $pin_name" }
    set old [$iterm getNet]
    if {$old ne "NULL"} { dict set left [$old getName] 1 }
    if {![dict exists $created $net_name]} { dict set joined $net_name 1 }
    dict set cells $instance_name 1
}
odb::dbDatabase_destroy $base_db

# classes, each net in the first that holds it
set classes [list new [dict keys $created] joined [dict keys $joined] left [dict keys $left]]
set groups {new 1 joined 2 left 3 spare 4}
set colours {new yellow joined cyan left magenta spare red}
set shown {}
set class_nets {new {} joined {} left {}}
foreach {class names} $classes {
    foreach name $names {
        set net [find_object $block Net $name]
        if {$net eq "NULL"} { error "eco_image.tcl: the ECO layout has no net $name" }
        if {[dict exists $shown [$net getName]]} continue
        dict set shown [$net getName] $class
        dict lappend class_nets $class $net
    }
}
set spares {}
foreach name [dict keys $cells] {
    set inst [find_object $block Inst $name]
    if {$inst eq "NULL"} { error "eco_image.tcl: the ECO layout has no instance $name" }
    if {[string match spare_* $name]} { lappend spares $inst }
}

# extent of the highlighted pins and cells
set units_per_micron [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach {class nets} $class_nets {
    puts "\n$class nets ([dict get $colours $class]): [llength $nets]"
    foreach net $nets {
        set box [$net getTermBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        puts [format "  %-40s %4d cell pins  (%7.1f %7.1f)-(%7.1f %7.1f)" [$net getName] [llength [$net getITerms]] \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($units_per_micron)} }]]
    }
}
foreach inst $spares {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
puts "\nspare cells (red): [llength $spares]"
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set margin 40.0
set zoom [list [expr {[lindex $xs 0] / double($units_per_micron) - $margin}] [expr {[lindex $ys 0] / double($units_per_micron) - $margin}] \
    [expr {[lindex $xs end] / double($units_per_micron) + $margin}] [expr {[lindex $ys end] / double($units_per_micron) + $margin}]]
puts [format "zoom area (um): (%.1f %.1f)-(%.1f %.1f)" {*}$zoom]

# routed length of each highlighted net, under the names that timing uses
report_wire_length -net [lmap net [concat {*}[dict values $class_nets]] { string map {\\ {}} [$net getName] }] -detailed_route

# The highlights exist only while the GUI runs, so both pictures are drawn
# inside it. Wires of other nets, fill cells and blockages are hidden to leave
# the cell and macro outlines as a faint context.
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($units_per_micron)}]
set die_top [expr {[$die yMax] / double($units_per_micron)}]
set legend [list \
    white "[file tail $env(ECO_PATCH)] over its base" \
    yellow "new nets ([llength [dict get $class_nets new]])" \
    cyan "base nets that gain pins ([llength [dict get $class_nets joined]])" \
    magenta "base nets that only lose pins ([llength [dict get $class_nets left]])" \
    red "spare cells used ([llength $spares])" \
    gray "other cells and macros" \
    gray "ECO: $env(ECO_DEF)" \
    gray "base: $env(BASE_DEF)"]
proc add_legend {x y step legend} {
    foreach {colour text} $legend {
        gui::add_label $x $y $text "top left" $colour 14
        set y [expr {$y - $step}]
    }
}
foreach image [list $env(ECO_IMAGE) $env(ECO_ZOOM_IMAGE)] { file delete -force $image }
gui::show {
    foreach {class nets} $class_nets {
        foreach net $nets { gui::highlight_net [$net getName] [dict get $groups $class] }
    }
    foreach inst $spares { gui::highlight_inst [$inst getName] [dict get $groups spare] }
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Blockages/*" visible false

    # whole die, legend to the right
    add_legend [expr {$die_right + 30}] [expr {$die_top - 20}] 60 $legend
    save_image -area [list -10 -10 [expr {$die_right + 900}] [expr {$die_top + 10}]] -width 1600 $env(ECO_IMAGE)
    gui::clear_labels

    # changed nets with a margin, legend to the right
    lassign $zoom x0 y0 x1 y1
    set x0 [expr {max($x0, -10)}]
    set y0 [expr {max($y0, -10)}]
    set x1 [expr {min($x1, $die_right + 10)}]
    set y1 [expr {min($y1, $die_top + 10)}]
    set legend_x [expr {max($x1, $die_right) + 15}]
    add_legend $legend_x [expr {$y1 - 10}] [expr {($y1 - $y0) / 22.0}] $legend
    save_image -area [list $x0 $y0 [expr {$legend_x + 0.3 * ($x1 - $x0)}] $y1] -width 2400 $env(ECO_ZOOM_IMAGE)
} false
foreach image [list $env(ECO_IMAGE) $env(ECO_ZOOM_IMAGE)] {
    if {![file exists $image]} { error "eco_image.tcl: no picture written to $image" }
    puts "image: $image"
}
