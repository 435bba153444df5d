source /opt/signoff/sdc.tcl

# The block has two speed grades on one layout (specification, section Speed
# grades): 120 MHz for a 120 Hz panel and 144 MHz for a 144 Hz panel. The
# functional files of the grades set lva_grade and differ in nothing else;
# the period moves the port budgets, the reset bounds and the crossing bound
# with it. Scan shift runs at 25 MHz in both grades.
set grade_periods {120 8.333 144 6.944}
if {$lva_mode eq "shift"} {
    set clk_period 40.0
    set cfg_period 40.0
} elseif {[info exists lva_grade] && [dict exists $grade_periods $lva_grade]} {
    set clk_period [dict get $grade_periods $lva_grade]
    set cfg_period 20.0
} else {
    error "constraints/lva.sdc: set lva_grade to one of [dict keys $grade_periods] for the functional mode"
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
# Timing views are written without the port driver, which the model would
# otherwise count into every arc.
if {![info exists lva_port_driver] || $lva_port_driver} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
# Maximum transition on every net, set for the data nets at the 144 MHz
# period (specification, section Speed grades, subsection Maximum
# transition); the clock trees are built far sharper.
set_max_transition 0.6 [current_design]

# budgets in percent of the period
proc port_budget {share period} {
    return [expr {$share * $period / 100.0}]
}

if {$lva_mode eq "shift"} {
    set vec_share 50
    set ref_share 50
    set out_share 50
    set cfg_share 50
} else {
    set vec_share 40
    set ref_share 45
    set out_share 65
    set cfg_share 50
}
set test_share 50

# core clock ports
set outside [at_mean_arrival clk]

set vec_inputs [get_ports {vec_valid vec_mvx[*] vec_mvy[*] vec_edge}]
set_input_delay {*}$outside -max [port_budget $vec_share $clk_period] $vec_inputs
set_input_delay {*}$outside -min 0.0 $vec_inputs
set_output_delay {*}$outside -max [port_budget $vec_share $clk_period] [get_ports vec_ready]
set_output_delay {*}$outside -min 0.0 [get_ports vec_ready]

set ref_inputs [get_ports {ref_prev_valid ref_prev_data[*] ref_next_valid ref_next_data[*]}]
set ref_outputs [get_ports {ref_prev_ready ref_next_ready}]
set_input_delay {*}$outside -max [port_budget $ref_share $clk_period] $ref_inputs
set_input_delay {*}$outside -min 0.0 $ref_inputs
set_output_delay {*}$outside -max [port_budget $ref_share $clk_period] $ref_outputs
set_output_delay {*}$outside -min 0.0 $ref_outputs

set out_outputs [get_ports {out_valid out_mvx[*] out_mvy[*] out_layer out_x[*] out_y[*]}]
set_input_delay {*}$outside -max [port_budget $out_share $clk_period] [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$outside -max [port_budget $out_share $clk_period] $out_outputs
set_output_delay {*}$outside -min 0.0 $out_outputs

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
# scan_en and test_mode are timed against clk alone. Their paths into the
# cfg_clk flops are then crossings, under the bound set below.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max [port_budget $test_share $clk_period] [concat $core_scan_inputs $test_inputs]
set_input_delay {*}$outside -min 0.0 [concat $core_scan_inputs $test_inputs]
set_output_delay {*}$outside -max [port_budget $test_share $clk_period] $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs

# configuration clock ports
set outside [at_mean_arrival cfg_clk]

set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max [port_budget $cfg_share $cfg_period] $cfg_inputs
set_input_delay {*}$outside -min 0.0 $cfg_inputs
set_output_delay {*}$outside -max [port_budget $cfg_share $cfg_period] $cfg_outputs
set_output_delay {*}$outside -min 0.0 $cfg_outputs

set_input_delay {*}$outside -max [port_budget $test_share $cfg_period] [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max [port_budget $test_share $cfg_period] [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# asynchronous resets
# The resets are asserted asynchronously and released through a two-stage
# synchronizer in their own domain, so only the arrival within one period of
# that domain is bounded and hold is not checked. In shift the bypass takes
# them to every flop, and the test protocol (doc/interface.rst, Ports)
# holds them inactive while clocks run, so removal does not arise there either.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# hold on an asynchronous assertion is meaningless
set_false_path -hold -from [get_ports rst_n]
# as for rst_n, in the configuration domain
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] $cfg_period
# hold on an asynchronous assertion is meaningless
set_false_path -hold -from [get_ports cfg_rst_n]

# crossings between clk and cfg_clk
# The register copy and the status return use a four-phase handshake with
# two-stage synchronizers and qualified data, so each crossing is bounded to
# the shorter period and its hold check is dropped.
set crossing_bound [expr {min($clk_period, $cfg_period)}]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] $crossing_bound
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# the same bound in the other direction
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] $crossing_bound
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
