set sram_macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

define_corners {*}$env(CORNERS)
foreach corner $env(CORNERS) {
    lassign [dict get $corner_libraries $corner] cells macros
    read_liberty -corner $corner $env(PLATFORM_DIR)/lib/$cells.lib
    foreach macro $sram_macros {
        read_liberty -corner $corner $env(SRAM_DIR)/lib/${macro}_$macros.lib
    }
}

# worst slack, total negative slack and failing endpoints of one corner
proc slack_summary {check corner} {
    set ends [find_timing_paths -path_delay $check -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { error "no $check path at corner $corner" }
    set worst [get_property [lindex $ends 0] slack]
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

# clock arrival at a pin, rising edge of clk (early, late)
proc clock_arrival {pin corner} {
    with_output_to_variable arrival { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# the way to the root buffer, insertion delay and skew at the registers, and
# the SRAM clock pins against the registers of their read paths
proc report_clocks {report} {
    global env
    # way from the clock pin to the first branch
    set block [ord::get_db_block]
    set net [get_nets clk]
    puts $report "clk from its pin to the first branch"
    set root_found 0
    while {1} {
        set loads [get_pins -of_objects $net -filter direction==input]
        if {[llength $loads] != 1} {
            # the pin buffer's net also feeds the SRAMs' own tree (flow/sram_clock_tap.tcl)
            set root_loads [lsearch -all -inline -glob [lmap load $loads { get_full_name $load }] clk_root*]
            if {[llength $root_loads] != 1 || $root_found} break
            set others [lsearch -all -inline -not -glob [lmap load $loads { get_full_name $load }] clk_root*]
            puts $report "  [llength $others] other loads on [get_full_name $net]: [join $others { }]"
            set loads [get_pins [lindex $root_loads 0]]
        }
        set cell [get_cells -of_objects $loads]
        if {[string match clk_root* [get_full_name $cell]]} { set root_found 1 }
        lassign [[$block findInst [get_full_name $cell]] getLocation] x y
        puts $report [format "  %-24s %-16s at (%.2f, %.2f)" [get_full_name $cell] [get_property $cell ref_name] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter direction==output]]
    }
    puts $report "  [llength [get_pins -of_objects $net -filter direction==input]] loads on [get_full_name $net]\n"
    if {!$root_found} { error "the root buffer of clk is not on the way to the first branch" }

    # insertion delay at the flops and at the SRAM clock pins
    set flop_pins {}
    set sram_pins {}
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sram_pins $pin
        } else {
            lappend flop_pins $pin
        }
    }
    foreach corner $env(CORNERS) {
        foreach {kind pins} [list flops $flop_pins "SRAM clock pins" $sram_pins] {
            set earliest 1e9
            set latest -1e9
            foreach pin $pins {
                lassign [clock_arrival $pin $corner] early late
                set earliest [expr {min($earliest, $early)}]
                set latest [expr {max($latest, $late)}]
            }
            puts $report [format "clk, corner %s, %d %s: earliest %.3f ns, latest %.3f ns, spread %.3f ns" \
                $corner [llength $pins] $kind $earliest $latest [expr {$latest - $earliest}]]
        }
    }
    puts $report "(early and late derates included)\n"

    # insertion delay and skew at the registers, as the timer reports them
    foreach corner $env(CORNERS) {
        puts $report "corner $corner"
        with_output_to_variable latency { report_clock_latency -scenes $corner -digits 3 }
        puts $report $latency
        with_output_to_variable skew { report_clock_skew -scenes $corner -digits 3 }
        puts $report $skew
    }

    # SRAM clock pins against their read data registers
    set srams [get_cells -hierarchical *u_macro]
    foreach corner $env(CORNERS) {
        puts $report "SRAM read paths, corner $corner: clock arrival at the SRAM (early, late), at the register of the worst path (early), setup slack"
        foreach sram $srams {
            set clock_pin [get_pins [get_full_name $sram]/A_CLK]
            set end [lindex [find_timing_paths -path_delay max -scenes $corner -from $clock_pin] 0]
            set capture [get_cells -of_objects [get_property $end endpoint]]
            lassign [clock_arrival $clock_pin $corner] sram_early sram_late
            lassign [clock_arrival [get_pins [get_full_name $capture]/CLK] $corner] capture_early
            puts $report [format "  %-34s %6.3f %6.3f  %-44s %6.3f  %6.3f" [get_full_name $sram] $sram_early $sram_late \
                [get_full_name $capture] $capture_early [get_property $end slack]]
        }
        puts $report ""
    }
}
