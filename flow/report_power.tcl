set sram_macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# typical corner
read_liberty $env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $sram_macros {
    read_liberty $env(SRAM_DIR)/lib/${macro}_typ_1p20V_25C.lib
}
read_lef $env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $env(SRAM_DIR)/lef/$macro.lef
}
read_def $env(DEF)
read_spef $env(SPEF)

set ::clock_tree_built 1
source constraints/func-$::env(LVA_GRADE).sdc

# activity of the run
read_vcd -scope $env(VCD_SCOPE) $env(VCD)

set report [open $env(REPORT) w]
puts $report "power of [file tail $env(DEF)] at the typical corner (1.20 V, 25 C)"
puts $report "parasitics $env(SPEF)"
puts $report "activity $env(VCD), scope $env(VCD_SCOPE)\n"

with_output_to_variable groups { report_power -digits 6 }
puts $report $groups
report_power -digits 9 -format json > $env(FIGURES)

# activity of every pin, for the report by unit
set table [open $env(PINS) w]
puts $table "pin\ttransitions_per_s\tduty\torigin"
foreach port [get_ports *] {
    puts $table [join [list [get_full_name $port] {*}[get_property $port activity]] \t]
}
set pins 0
set annotated 0
foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    foreach pin [get_pins -of_objects $inst] {
        set activity [get_property $pin activity]
        puts $table [join [list $name.[get_property $pin lib_pin_name] {*}$activity] \t]
        incr pins
        if {[lindex $activity 2] eq "vcd"} { incr annotated }
    }
}
close $table
puts $report "pins with activity from the VCD: $annotated of $pins\n"

# what toggles, clock nets apart
set clk_rate [lindex [get_property [get_ports clk] activity] 0]
set driven {}
set clock_pins 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set rate [lindex [get_property $pin activity] 0]
    if {$rate == 0} continue
    if {[llength [get_property $pin clocks]]} {
        incr clock_pins
        continue
    }
    lappend driven [list $rate [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]]
}
set driven [lsort -real -decreasing -index 0 $driven]
puts $report [format "output pins toggling: %d on clock nets, %d others; clk %.4g transitions/s" \
    $clock_pins [llength $driven] $clk_rate]
puts $report "\nmost active nets off the clock tree (driver pin, cell, transitions per clk cycle)"
foreach entry [lrange $driven 0 39] {
    lassign $entry rate name cell
    puts $report [format "  %-70s %-18s %.4f" $name $cell [expr {2.0 * $rate / $clk_rate}]]
}

# registers still clocked, and registers whose output moves
set clocked {}
set moving {}
foreach flop [all_registers -edge_triggered -cells] {
    set cell [get_property $flop ref_name]
    if {![string match sg13g2_*df* $cell]} continue
    set clock_rate [lindex [get_property [get_pins [get_full_name $flop]/CLK] activity] 0]
    set output_rate [lindex [get_property [get_pins [get_full_name $flop]/Q] activity] 0]
    if {$clock_rate > 0} { lappend clocked [list $clock_rate [get_full_name $flop]] }
    if {$output_rate > 0} { lappend moving [list $output_rate [get_full_name $flop]] }
}
puts $report [format "\nflip-flops with a running clock: %d, with a moving output: %d" [llength $clocked] [llength $moving]]
puts $report "\nflip-flops whose output moves (transitions per clk cycle)"
foreach entry [lrange [lsort -real -decreasing -index 0 $moving] 0 39] {
    lassign $entry rate name
    puts $report [format "  %-90s %.4f" $name [expr {2.0 * $rate / $clk_rate}]]
}

# power of each instance, for the report by unit
set table [open $env(INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} continue
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
close $report
puts "power report: $env(REPORT)"
