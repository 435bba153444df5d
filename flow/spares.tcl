# Spare cell clusters on the grid of flow/spares.cfg, placed after global
# placement and held through every later stage. Inputs are tied, outputs open.
set block [ord::get_db_block]
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]

# plan, as scripts/spare_plan.py reads it for the spare check too
set plan_file [file join [file dirname [info script]] spares.cfg]
set reader [file join [file dirname [info script]] .. scripts spare_plan.py]
set clusters {}
foreach line [split [exec python3 $reader $plan_file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "cell"} continue
    lassign [lrange $words 1 end] cluster column_x first_row offset name master
    if {![dict exists $clusters $cluster]} {
        dict set clusters $cluster x $column_x
        dict set clusters $cluster first_row $first_row
        dict set clusters $cluster rows {}
    }
    set rows [dict get $clusters $cluster rows]
    dict lappend rows $offset [list $name $master]
    dict set clusters $cluster rows $rows
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
proc row_at {block y left right} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $left && [$box xMax] >= $right} { return $row }
    }
    return ""
}

# inputs tied low, and the reset pins tied high, at most eight to a tie cell
set tie_high {RESET_B}
set fanout_limit 8

set created 0
set area 0
dict for {cluster plan} $clusters {
    set widest 0
    dict for {offset cells} [dict get $plan rows] {
        set width 0
        foreach cell $cells { incr width [[$db findMaster [lindex $cell 1]] getWidth] }
        set widest [expr {max($widest, $width)}]
    }
    set centre_x [expr {$core_left + round([dict get $plan x] * $units)}]
    set left [expr {$core_left + (($centre_x - $widest / 2 - $core_left) / $site_width) * $site_width}]

    # cells, abutted from the west in each of the cluster's rows
    set loads {}
    set ties {}
    set held {}
    dict for {offset cells} [dict get $plan rows] {
        set y [expr {$core_bottom + ([dict get $plan first_row] + $offset) * $row_height}]
        set row [row_at $block $y $left [expr {$left + $widest}]]
        if {$row eq ""} { error "spares.tcl: no row at y [expr {$y / double($units)}] for $cluster" }
        set x $left
        foreach cell $cells {
            lassign $cell instance_name name
            set master [$db findMaster $name]
            set inst [odb::dbInst_create $block $master $instance_name]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $units / $units}]
            incr created
            if {[string match *tie* $name]} {
                lappend ties $inst
                continue
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                lappend loads [$inst findITerm [$mterm getName]]
            }
            if {![string match *sdf* $name] && ![string match *slgcp* $name]} { lappend held $inst }
        }
    }

    # tie nets
    set high {}
    set low {}
    foreach iterm $loads {
        if {[lsearch -exact $tie_high [[$iterm getMTerm] getName]] >= 0} { lappend high $iterm } else { lappend low $iterm }
    }
    set low_ties {}
    set high_ties {}
    foreach tie $ties {
        if {[string match *tiehi* [[$tie getMaster] getName]]} { lappend high_ties $tie } else { lappend low_ties $tie }
    }
    foreach {pins tie_cells output} [list $low $low_ties L_LO $high $high_ties L_HI] {
        if {[llength $pins] > [llength $tie_cells] * $fanout_limit} {
            error "spares.tcl: $cluster has [llength $pins] pins for [llength $tie_cells] tie cells"
        }
        set index 0
        foreach tie $tie_cells {
            set group [lrange $pins [expr {$index * $fanout_limit}] [expr {($index + 1) * $fanout_limit - 1}]]
            if {[llength $group] == 0} { error "spares.tcl: [$tie getName] in $cluster drives nothing" }
            set net [odb::dbNet_create $block [$tie getName]_tie]
            [$tie findITerm $output] connect $net
            foreach iterm $group { $iterm connect $net }
            $net setDoNotTouch 1
            lappend held $tie
            incr index
        }
    }
    foreach inst $held { $inst setDoNotTouch 1 }
}
global_connect
puts [format "spares.tcl: %d spare cells in %d clusters, %.0f um2" $created [dict size $clusters] $area]
write_db $::env(RESULTS_DIR)/3_3_spares.odb
