# inputs come through the environment from tools/tools.mk
set platform $env(PLATFORM_DIR)
set sram $env(SRAM_DIR)
set sram_macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

set_thread_count $env(NUM_CORES)

# libraries, slow corner; the macros come last since the first file sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $sram_macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $sram/lef/$macro.lef
}

# cells kept out of the netlist
# Every plain flop must be sg13g2_dfrbpq_1, whose scan twin sg13g2_sdfrbpq_1 the
# scan swap puts in. sg13g2_sdfbbp_1 stays allowed because it is the only flop
# with a set pin, and it is already a scan flop.
set_dont_use {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate4sd*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_buf_16 sg13g2_inv_16
}

# registers as written, never complemented
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design; a count by unit keeps the units apart
if {[info exists env(KEEP_UNITS)] && $env(KEEP_UNITS) ne ""} {
    set_keep_hierarchy -in_place $env(KEEP_UNITS)
}
set width {}
if {[info exists env(WIDTH)] && $env(WIDTH) ne ""} {
    set width [list -G W=$env(WIDTH)]
}
read_slang -top $env(DESIGN_TOP) {*}$width {*}$env(RTL_FILES)
link_design $env(DESIGN_TOP)
read_sdc -read_dir /opt/signoff $env(SDC_FLOW)

synthesize -stages $env(SYNTH_STAGES)

write_netlist $env(SYNTH_NETLIST)
report_results
if {[info exists env(KEEP_UNITS)] && $env(KEEP_UNITS) ne ""} {
    report_cell_usage
} else {
    report_cell_usage -flat
}
report_design_area
report_checks -path_count 5 -format end
