set block [ord::get_db_block]
set core_chains 7
set band_height 40.0
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# the port at the root of a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# flops by clock, with their centres
set domains {clk {} cfg_clk {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {![$inst isPlaced]} { error "scan stitch: [$inst getName] has no place yet" }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        error "scan stitch: [$inst getName] is clocked from '$root', not from clk or cfg_clk"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    dict lappend domains $root [list $inst $x $y]
}

# order within a chain: bands from the south, snaking west and east
proc snake {flops band_height} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

# core flops in vertical strips of equal count, one chain each
set core_flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [snake [lrange $core_flops $first $last] $band_height]
}
lappend chains [snake [dict get $domains cfg_clk] $band_height]

# stitch
# A chain must not end on the first stage of a synchronizer, whose output may
# be metastable, so such a flop is moved ahead of its neighbour.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set length [llength $order]
    if {$length == 0} { error "scan stitch: chain $chain is empty" }
    for {set index [expr {$length - 1}]} {$index > 0} {incr index -1} {
        if {![regexp {[./]stage1(\W|$)} [[lindex $order $index] getName]]} break
    }
    if {$index != $length - 1} {
        set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] [list [lindex $order $index]]]
    }
    if {[regexp {[./]stage1(\W|$)} [[lindex $order end] getName]]} {
        error "scan stitch: chain $chain can only end on a synchronizer's first stage"
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $block $inst]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0} {
            foreach tie $ties { odb::dbInst_destroy $tie }
            odb::dbNet_destroy $tied
        }
    }
    puts [format "scan chain %d: %d flops on %s, from %s to %s" $chain $length \
        [expr {$chain < $core_chains ? "clk" : "cfg_clk"}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
