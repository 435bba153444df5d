set results $env(RESULTS)
set sram_macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

read_lef $env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $env(SRAM_DIR)/lef/$macro.lef
}
read_liberty $env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $sram_macros {
    read_liberty $env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_def $env(FLOW_DIR)/placed.def
write_verilog $env(FLOW_DIR)/placed.v

set report $env(FLOW_DIR)/place_timing.rpt
set loop [get_cells $env(LOOP_REGISTERS)]
if {[llength $loop] == 0} { error "report_place.tcl: no cell matches $env(LOOP_REGISTERS)" }
with_output_to_variable setup { report_worst_slack -max -digits 3 }
with_output_to_variable total { report_tns -digits 3 }
with_output_to_variable hold { report_worst_slack -min -digits 3 }
with_output_to_variable worst { report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 }
with_output_to_variable paths { report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 }
with_output_to_variable loop_path { report_checks -path_delay max -from $loop -to $loop -fields {fanout cap slew} -digits 3 }

# static drop, without activity and fed over every TopMetal1 pin, so only an estimate
check_power_grid -net VDD
check_power_grid -net VSS
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
with_output_to_variable drop_vdd { analyze_power_grid -net VDD }
with_output_to_variable drop_vss { analyze_power_grid -net VSS }

set out [open $report w]
puts $out "slow corner, after placement, estimated wires, ideal clocks\n"
puts $out $setup
puts $out $total
puts $out $hold
puts $out "\nworst 10 endpoints\n$worst"
puts $out "\ndepth-order loop ($env(LOOP_REGISTERS)) as a single-cycle path\n$loop_path"
puts $out "\nworst 10 paths\n$paths"
puts $out "\nstatic drop at the slow corner, vectorless\n$drop_vdd\n$drop_vss"
close $out
puts "$setup$total$hold"
puts "timing report: $report"
