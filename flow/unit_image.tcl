read_lef $env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $env(SRAM_DIR)/lef/RM_IHPSG13_1P_*.lef] {
    if {[regexp {(512x32|256x48|256x16)_c2} $lef]} { read_lef $lef }
}
read_def $env(DEF)

set block [ord::get_db_block]
set units_per_micron [$block getDbUnitsPerMicron]

# Clock, reset and scan pins reach every unit, so they say nothing about
# where a cell belongs.
proc is_control {iterm} {
    set pin [[$iterm getMTerm] getName]
    expr {$pin in {CLK RESET_B SCD SCE A_CLK A_DLY} || [string match A_BIST_* $pin]}
}

proc microns {value} {
    expr {$value / double($::units_per_micron)}
}

# count, bounding box, 10th to 90th percentile box and centroid of cell centres
proc extent {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set count [llength $xs]
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set low [expr {int(0.1 * ($count - 1))}]
    set high [expr {int(0.9 * ($count - 1))}]
    list $count [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]] \
        [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]] \
        [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}

# registers, clock gates, ties and macros keep their unit in the name
set macros {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists has_output($master)]} {
        set has_output($master) [expr {"OUTPUT" in [lmap mterm [$master getMTerms] { $mterm getIoType }]}]
    }
    # fill, decap and antenna cells
    if {!$has_output($master)} continue

    set id [$inst getId]
    set instance($id) $inst
    if {[$master isBlock]} { lappend macros $inst }
    if {[$master findMTerm Q] ne "NULL"} {
        lappend registers $inst
        set register($id) 1
    }
    if {[regexp {^(u_[^./\\]+)[./\\]} [$inst getName] -> name]} { set unit($id) $name }
}

# drivers and sinks of every signal net
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        set id [[$iterm getInst] getId]
        if {[$iterm isOutputSignal]} {
            lappend drivers $id
        } else {
            lappend sinks [list $id [is_control $iterm]]
        }
    }
    foreach driver $drivers {
        foreach sink $sinks {
            lassign $sink id control
            lappend fanout($driver) $sink
            lappend fanin($id) [list $driver $control]
        }
    }
}

# Label unnamed cells level by level from the named ones. A cell reached over
# a data edge in $walk takes the most common unit among the labelled cells on
# its data edges in $vote, so logic goes to the nearest registers it feeds.
proc spread {walk vote} {
    upvar #0 unit unit $walk walk_edges $vote vote_edges
    set frontier [array names unit]
    while {[llength $frontier] > 0} {
        set candidates {}
        foreach id $frontier {
            if {$unit($id) eq "shared" || ![info exists walk_edges($id)]} continue
            foreach edge $walk_edges($id) {
                lassign $edge other control
                if {!$control && ![info exists unit($other)]} { dict set candidates $other 1 }
            }
        }
        set decided {}
        foreach id [dict keys $candidates] {
            set votes {}
            foreach edge $vote_edges($id) {
                lassign $edge other control
                if {$control || ![info exists unit($other)] || $unit($other) eq "shared"} continue
                dict incr votes $unit($other)
            }
            lappend decided $id [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
        set frontier {}
        foreach {id name} $decided {
            set unit($id) $name
            lappend frontier $id
        }
    }
}

# data logic backwards from its registers
spread fanin fanout

# buffers of reset, scan enable and clock gate enables shared by all units
set changed 1
while {$changed} {
    set changed 0
    foreach id [array names fanout] {
        if {[info exists unit($id)]} continue
        foreach edge $fanout($id) {
            lassign $edge sink control
            if {$control || ([info exists unit($sink)] && $unit($sink) eq "shared")} {
                set unit($id) shared
                set changed 1
                break
            }
        }
    }
}

# output buffers and the rest forwards from their drivers
spread fanout fanin

# units ordered by size, the smallest sharing the last colour
set colours {red cyan green yellow magenta blue dark_green dark_magenta}
set groups {4 2 0 1 3 7 5 6}
foreach id [array names instance] {
    set inst $instance($id)
    if {[[$inst getMaster] isBlock]} continue
    set name [expr {[info exists unit($id)] ? $unit($id) : "unassigned"}]
    lappend members($name) $inst
}
set units {}
foreach name [array names members] {
    if {[string match u_* $name]} { lappend units [list $name [llength $members($name)]] }
}
set units [lmap entry [lsort -integer -decreasing -index 1 $units] { lindex $entry 0 }]
set last [expr {[llength $groups] - 1}]
set index 0
foreach name $units {
    set group($name) [lindex $groups [expr {min($index, $last)}]]
    set colour($name) [lindex $colours [expr {min($index, $last)}]]
    incr index
}

# cell count, extent and centroid of each unit
puts "\nunit cells (um): bounding box, 10th to 90th percentile box, centroid"
puts [format "%-14s %-13s %6s %5s %8s  %-29s %-29s %s" unit colour cells regs area bbox "box 10-90%" centroid]
foreach name [concat $units shared unassigned] {
    if {![info exists members($name)]} {
        puts [format "%-14s %-13s %6d" $name - 0]
        continue
    }
    set area 0.0
    set flops 0
    foreach inst $members($name) {
        set box [$inst getBBox]
        set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
        if {[info exists register([$inst getId])]} { incr flops }
    }
    lassign [extent $members($name)] count bbox box centroid($name)
    puts [format "%-14s %-13s %6d %5d %8.0f  (%6.0f %6.0f)-(%6.0f %6.0f)  (%6.0f %6.0f)-(%6.0f %6.0f)  (%6.0f %6.0f)" \
        $name [expr {[info exists colour($name)] ? $colour($name) : "grey"}] $count $flops $area \
        {*}$bbox {*}$box {*}$centroid($name)]
}

# register groups that the floorplan places, by name
set register_groups {
    "prev window arrays" {^u_matcher\.g_layer\\?\[\d\\?\]\.g_frame\\?\[0\\?\]\.u_window\.}
    "next window arrays" {^u_matcher\.g_layer\\?\[\d\\?\]\.g_frame\\?\[1\\?\]\.u_window\.}
    "prev samples" {^u_matcher\.g_layer\\?\[\d\\?\]\.prev_stage}
    "next samples" {^u_matcher\.g_layer\\?\[\d\\?\]\.next_stage}
    "foreground SAD" {^u_matcher\.u_foreground_sum\.}
    "background SAD" {^u_matcher\.u_background_sum\.}
    "prev luma writer" {^u_linebuf\.u_prev_writer\.}
    "next luma writer" {^u_linebuf\.u_next_writer\.}
    "read scheduler" {^u_linebuf\.u_scheduler\.}
    "loop register" {^u_assigner\.loop_register}
    "east queue" {^u_assigner\.u_east_queue\.}
}
puts "\nregister groups (um)"
puts [format "%-20s %5s  %-29s %s" group regs "box 10-90%" centroid]
foreach {label pattern} $register_groups {
    set matches {}
    foreach inst $registers {
        if {[regexp $pattern [$inst getName]]} { lappend matches $inst }
    }
    if {[llength $matches] == 0} { error "unit_image.tcl: no register matches $label ($pattern)" }
    lassign [extent $matches] count bbox box middle
    puts [format "%-20s %5d  (%6.0f %6.0f)-(%6.0f %6.0f)  (%6.0f %6.0f)" $label $count {*}$box {*}$middle]
}

# macros and pin groups as the floorplan names them
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {u_ref_(prev|next)_([0-2])\W} $name -> frame number]} {
        set target "$frame $number"
    } elseif {[regexp {u_vector_pairs\W} $name]} {
        set target "vector pairs"
    } elseif {[regexp {u_depth_map\W} $name]} {
        set target "depth map"
    } else {
        error "unit_image.tcl: macro $name has no floorplan name"
    }
    set box [$inst getBBox]
    set macro_name($inst) $target
    set place($target) [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    switch -glob -- [$bterm getName] {
        scan_* - test_mode continue
        ref_* { set side "north pins" }
        vec_* { set side "west pins" }
        out_* { set side "east pins" }
        default { set side "south pins" }
    }
    set pin_side($bterm) $side
    set box [$bterm getBBox]
    lappend pin_x($side) [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    lappend pin_y($side) [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
foreach side [array names pin_x] {
    set place($side) [list [expr {[tcl::mathop::+ {*}$pin_x($side)] / [llength $pin_x($side)]}] \
        [expr {[tcl::mathop::+ {*}$pin_y($side)] / [llength $pin_y($side)]}]]
}

# nets from each unit to each macro and pin group, with their wire length
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set targets {}
    set owners {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        set inst [$iterm getInst]
        if {[is_control $iterm]} continue
        if {[info exists macro_name($inst)]} {
            dict set targets $macro_name($inst) 1
        } elseif {[info exists unit([$inst getId])]} {
            dict set owners $unit([$inst getId]) 1
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        if {[info exists pin_side($bterm)]} { dict set targets $pin_side($bterm) 1 }
    }
    if {[dict size $targets] == 0} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    foreach target [dict keys $targets] {
        foreach owner [dict keys $owners] {
            dict lappend links $owner $target [list [$net getName] $length]
        }
    }
}
puts "\nconnections to macros and pins (um): nets, total and mean half-perimeter, Manhattan distance of centroid to target centre"
puts [format "%-14s %-13s %5s %9s %7s %9s" unit target nets "total hpwl" mean distance]
foreach name [concat $units shared unassigned] {
    if {![dict exists $links $name]} continue
    set by_target {}
    foreach {target net} [dict get $links $name] { dict lappend by_target $target $net }
    foreach target [lsort [dict keys $by_target]] {
        set nets [dict get $by_target $target]
        set total [tcl::mathop::+ {*}[lmap net $nets { lindex $net 1 }]]
        set distance "-"
        if {[info exists centroid($name)]} {
            lassign $centroid($name) x y
            lassign $place($target) target_x target_y
            set distance [format %.0f [expr {abs($x - $target_x) + abs($y - $target_y)}]]
        }
        puts [format "%-14s %-13s %5d %9.0f %7.0f %9s" $name $target [llength $nets] $total [expr {$total / [llength $nets]}] $distance]
    }
}

# net lists for a timing session
if {[info exists env(UNIT_NETS)]} {
    set out [open $env(UNIT_NETS) w]
    dict for {name entries} $links {
        foreach {target net} $entries { puts $out [list $name $target [lindex $net 0]] }
    }
    close $out
}

puts "\nlegend"
foreach name $units { puts [format "  %-14s %s (group %d)" $name $colour($name) $group($name)] }
puts "  shared, unassigned and macros in the default colours"

# The highlight groups exist only while the GUI runs, so the picture is drawn
# inside it. Instances are highlighted one by one because the unnamed cells
# have no pattern in common.
set die [$block getDieArea]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
set image $env(UNIT_IMAGE)
file delete -force $image
gui::show {
    foreach name $units {
        foreach inst $members($name) { gui::highlight_inst [$inst getName] $group($name) }
    }
    foreach target [array names place] {
        lassign $place($target) x y
        switch -- $target {
            "north pins" { lassign [list "top center" 0 -25] anchor dx dy }
            "south pins" { lassign [list "bottom center" 0 25] anchor dx dy }
            "west pins" { lassign [list "left center" 25 0] anchor dx dy }
            "east pins" { lassign [list "right center" -25 0] anchor dx dy }
            default { lassign [list center 0 0] anchor dx dy }
        }
        gui::add_label [expr {$x + $dx}] [expr {$y + $dy}] $target $anchor white 14
    }
    set y [expr {$die_top - 40}]
    foreach name [concat $units shared] {
        set text [expr {$name eq "shared" ? "grey: clock, reset, scan" : $name}]
        gui::add_label [expr {$die_right + 40}] $y $text "bottom left" \
            [expr {$name eq "shared" ? "gray" : $colour($name)}] 16
        set y [expr {$y - 70}]
    }
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -area [list -10 -10 [expr {$die_right + 760}] [expr {$die_top + 10}]] -width 1280 $image
} false
if {![file exists $image]} { error "unit_image.tcl: no picture written to $image" }
puts "image: $image"
