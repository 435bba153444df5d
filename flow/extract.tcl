# The layout tool's own extractor read 13% more capacitance than sign-off's on
# the worst hold path, so this step runs in OpenROAD, from the LEFs and a DEF.
read_lef $env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $env(DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(SPEF_DIR)/nominal.spef

# corner copies
# Sign-off times the slow corner with 1.12 and the fast one with 0.88 of the
# nominal wire capacitance, so the flow's corners take the same factors.
set in [open $env(SPEF_DIR)/nominal.spef]
set text [read $in]
close $in
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
        error "extract.tcl: no '*C_UNIT 1 PF' line in the nominal SPEF"
    }
    set out [open $env(SPEF_DIR)/$corner.spef w]
    puts -nonewline $out $scaled
    close $out
    puts "parasitics of corner $corner: $env(SPEF_DIR)/$corner.spef, capacitance x $scale"
}
