# Function-neutral rehearsal of the metal-only ECO stage on the release 1.5
# layout. Both changes sit on register-to-register nets with nanoseconds of
# setup slack and only add to their hold slack. The nets are named after
# registers of the RTL, so they hold in every build of it. The patch of
# release 1.4 (rehearsal-1.4.eco) moved the wires of a scan enable net beside
# the inv_1 of c6_r0 on this layout (run 116), so the second hop takes the
# cluster's buf_4 instead of its inv_4 and inv_1.

# buf_4 of c5_r0 between the register file's HYSTERESIS bit 2 and its copy in
# the sender's holding register (cfg_clk), about 10 um from the cluster
net eco_rehearsal_held_33
connect spare_c5_r0_3 A u_regport.hysteresis[2]
connect spare_c5_r0_3 X eco_rehearsal_held_33
connect u_regport.u_copy_sender.held_data[33]$_DFF_P_ D eco_rehearsal_held_33

# buf_4 of c6_r0 between the received copy and strip entry 0 (clk), a round
# trip of about 170 um to the cluster
net eco_rehearsal_hysteresis_10
connect spare_c6_r0_3 A u_regport.u_copy_receiver.data_out[41]
connect spare_c6_r0_3 X eco_rehearsal_hysteresis_10
connect u_strips.g_entry[0].hysteresis[10]$_DFF_PP0_ D eco_rehearsal_hysteresis_10
