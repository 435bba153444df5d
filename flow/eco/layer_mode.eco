# Metal-only patch of release 1.3.1: LAYER_MODE (HYSTERESIS bits 13:12) built
# from spare cells of the release 1.3 base. Written by scripts/eco_layer_mode.py
# from the base's final netlist and DEF; do not edit, run the script again.
#
# spare cells by role:
#   reg_0              spare_c5_r0_1    sg13g2_sdfrbpq_1
#   reg_1              spare_c5_r0_6    sg13g2_sdfrbpq_1
#   reg_write_0        spare_c5_r0_9    sg13g2_a22oi_1
#   reg_write_1        spare_c5_r0_13   sg13g2_a22oi_1
#   reg_write_inv_0    spare_c5_r0_16   sg13g2_nand2_1
#   reg_write_inv_1    spare_c5_r0_15   sg13g2_a21oi_1
#   reg_select_inv     spare_c5_r0_17   sg13g2_nor2_1
#   read_0             spare_c5_r0_7    sg13g2_mux2_1
#   read_1             spare_c6_r0_7    sg13g2_mux2_1
#   wdata_buf_0        spare_c5_r0_18   sg13g2_buf_1
#   wdata_buf_1        spare_c4_r0_18   sg13g2_buf_1
#   held_0             spare_c5_r0_12   sg13g2_sdfrbpq_1
#   held_1             spare_c6_r0_1    sg13g2_sdfrbpq_1
#   recv_0             spare_c6_r0_6    sg13g2_sdfrbpq_1
#   recv_1             spare_c6_r0_12   sg13g2_sdfrbpq_1
#   entry0_0           spare_c7_r0_1    sg13g2_sdfrbpq_1
#   entry0_1           spare_c7_r0_6    sg13g2_sdfrbpq_1
#   entry1_0           spare_c7_r0_12   sg13g2_sdfrbpq_1
#   entry1_1           spare_c6_r1_1    sg13g2_sdfrbpq_1
#   mode_select_0      spare_c6_r0_9    sg13g2_a22oi_1
#   mode_select_1      spare_c6_r0_13   sg13g2_a22oi_1
#   mode_select_inv_0  spare_c6_r0_19   sg13g2_inv_1
#   mode_select_inv_1  spare_c6_r0_20   sg13g2_inv_1
#   mode3_0            spare_c9_r1_1    sg13g2_sdfrbpq_1
#   mode3_1            spare_c9_r1_6    sg13g2_sdfrbpq_1
#   layer_mux          spare_c8_r0_7    sg13g2_mux2_1
#   mode3_inv_1        spare_c8_r0_17   sg13g2_nor2_1
#   layer_select       spare_c8_r0_9    sg13g2_a22oi_1
#   layer_near         spare_c8_r0_15   sg13g2_a21oi_1
#   layer_far          spare_c8_r0_19   sg13g2_inv_1
#   layer_far_repeat_1 spare_c7_r0_18   sg13g2_buf_1
#   layer_far_repeat_2 spare_c6_r0_18   sg13g2_buf_1
#
# new flip-flops: role, cell, clock leaf, reset, scan link X -> new -> Y
#   reg_0     spare_c5_r0_1   clknet_leaf_0__00324_    net7873    u_regport.block_rows[4]$_DFFE_PP0P_ -> u_regport.block_rows[1]$_DFFE_PP1P_
#   reg_1     spare_c5_r0_6   clknet_leaf_1__00324_    net7873    u_regport.block_rows[5]$_DFFE_PP0P_ -> u_regport.hysteresis[3]$_DFFE_PP0P_
#   held_0    spare_c5_r0_12  clknet_leaf_0__00321_    none       u_regport.u_copy_sender.held_data[2]$_DFF_P_ -> u_regport.u_copy_sender.held_data[1]$_DFF_P_
#   held_1    spare_c6_r0_1   clknet_leaf_3__00321_    none       u_regport.u_copy_sender.held_data[14]$_DFF_P_ -> u_regport.u_copy_sender.held_data[18]$_DFF_P_
#   recv_0    spare_c6_r0_6   clknet_leaf_3__00302_    net4668    u_regport.u_copy_receiver.data_out[10]$_DFF_PP0_ -> u_regport.u_copy_receiver.data_out[18]$_DFF_PP0_
#   recv_1    spare_c6_r0_12  clknet_leaf_4__00302_    net5548    u_regport.u_copy_receiver.data_out[13]$_DFF_PP0_ -> u_regport.u_copy_receiver.data_out[15]$_DFF_PP0_
#   entry0_0  spare_c7_r0_1   clknet_leaf_8__00299_    net5501    u_assigner.u_east_queue.g_ring[2].record[21]$_DFF_PP0_ -> u_strips.g_entry[0].penalty[9]$_DFF_PP0_
#   entry0_1  spare_c7_r0_6   clknet_leaf_8__00299_    net5501    u_assigner.u_east_queue.g_ring[0].record[21]$_DFF_PP0_ -> u_strips.g_entry[0].hysteresis[11]$_DFF_PP0_
#   entry1_0  spare_c7_r0_12  clknet_leaf_4__00300_    net5501    u_strips.g_entry[1].penalty[8]$_DFF_PP0_ -> u_strips.g_entry[1].penalty[10]$_DFF_PP0_
#   entry1_1  spare_c6_r1_1   clknet_leaf_1__00300_    net5588    u_regport.u_copy_receiver.data_out[33]$_DFF_PP0_ -> u_strips.g_entry[1].hysteresis[3]$_DFF_PP0_
#   mode3_0   spare_c9_r1_1   clknet_leaf_0__00270_    net8421    u_assigner.y_3[0]$_DFF_PP0_ -> u_assigner.y_3[5]$_DFF_PP0_
#   mode3_1   spare_c9_r1_6   clknet_leaf_0__00270_    net8421    u_assigner.y_3[6]$_DFF_PP0_ -> u_assigner.y_3[0]$_DFF_PP0_

# Register file (cfg_clk): LAYER_MODE[1:0] beside HYSTERESIS, written with
# it through the HYSTERESIS select net1317, read back in cfg_rdata[13:12].
net eco_lm_wdata_0
connect spare_c5_r0_18 A cfg_wdata[12]  # input buffer of the port
connect spare_c5_r0_18 X eco_lm_wdata_0
net eco_lm_wdata_1
connect spare_c4_r0_18 A cfg_wdata[13]  # input buffer of the port
connect spare_c4_r0_18 X eco_lm_wdata_1
net eco_lm_select_n
connect spare_c5_r0_17 A net1317  # B stays on its tie low: an inverter
connect spare_c5_r0_17 Y eco_lm_select_n
net eco_lm_reg_0
net eco_lm_reg_next_n_0
net eco_lm_reg_next_0
connect spare_c5_r0_9 A1 eco_lm_select_n
connect spare_c5_r0_9 A2 eco_lm_reg_0
connect spare_c5_r0_9 B1 eco_lm_wdata_0
connect spare_c5_r0_9 B2 net1317
connect spare_c5_r0_9 Y eco_lm_reg_next_n_0
connect spare_c5_r0_16 B spare_c5_r0_3_tie  # tie high: an inverter of A
connect spare_c5_r0_16 A eco_lm_reg_next_n_0
connect spare_c5_r0_16 Y eco_lm_reg_next_0
connect spare_c5_r0_1 D eco_lm_reg_next_0
connect spare_c5_r0_1 Q eco_lm_reg_0
net eco_lm_reg_1
net eco_lm_reg_next_n_1
net eco_lm_reg_next_1
connect spare_c5_r0_13 A1 eco_lm_select_n
connect spare_c5_r0_13 A2 eco_lm_reg_1
connect spare_c5_r0_13 B1 eco_lm_wdata_1
connect spare_c5_r0_13 B2 net1317
connect spare_c5_r0_13 Y eco_lm_reg_next_n_1
connect spare_c5_r0_15 B1 eco_lm_reg_next_n_1
connect spare_c5_r0_15 Y eco_lm_reg_next_1
connect spare_c5_r0_6 D eco_lm_reg_next_1
connect spare_c5_r0_6 Q eco_lm_reg_1
net eco_lm_read_0
connect spare_c5_r0_7 A0 net654  # the read register's own tie low, which keeps a load
connect spare_c5_r0_7 A1 eco_lm_reg_0
connect spare_c5_r0_7 S net1317
connect spare_c5_r0_7 X eco_lm_read_0
connect u_regport.cfg_rdata[12]$_DFF_PP0_ D eco_lm_read_0
net eco_lm_read_1
connect spare_c6_r0_7 A1 eco_lm_reg_1  # A0 stays on its tie low
connect spare_c6_r0_7 S net1317
connect spare_c6_r0_7 X eco_lm_read_1
connect u_regport.cfg_rdata[13]$_DFF_PP0_ D eco_lm_read_1

# Copy: bits 44:43 of the holding register (cfg_clk, no reset) and of the received register (clk).
net eco_lm_held_0
net eco_lm_recv_0
connect spare_c5_r0_12 D eco_lm_reg_0
connect spare_c5_r0_12 Q eco_lm_held_0
connect spare_c6_r0_6 D eco_lm_held_0
connect spare_c6_r0_6 Q eco_lm_recv_0
net eco_lm_held_1
net eco_lm_recv_1
connect spare_c6_r0_1 D eco_lm_reg_1
connect spare_c6_r0_1 Q eco_lm_held_1
connect spare_c6_r0_12 D eco_lm_held_1
connect spare_c6_r0_12 Q eco_lm_recv_1

# Strip queue: the mode bits of entries 0 and 1 (clk), behind each entry's gate.
net eco_lm_entry0_0
connect spare_c7_r0_1 D eco_lm_recv_0
connect spare_c7_r0_1 Q eco_lm_entry0_0
net eco_lm_entry0_1
connect spare_c7_r0_6 D eco_lm_recv_1
connect spare_c7_r0_6 Q eco_lm_entry0_1
net eco_lm_entry1_0
connect spare_c7_r0_12 D eco_lm_recv_0
connect spare_c7_r0_12 Q eco_lm_entry1_0
net eco_lm_entry1_1
connect spare_c6_r1_1 D eco_lm_recv_1
connect spare_c6_r1_1 Q eco_lm_entry1_1

# Assigner: layer_mode_3 loads with y_3 from the strip entry that address_strip
# (_04089_, inverse net2483) names.
net eco_lm_mode_next_n_0
net eco_lm_mode_next_0
net eco_lm_mode3_0
connect spare_c6_r0_9 A1 _04089_
connect spare_c6_r0_9 A2 eco_lm_entry1_0
connect spare_c6_r0_9 B1 eco_lm_entry0_0
connect spare_c6_r0_9 B2 net2483
connect spare_c6_r0_9 Y eco_lm_mode_next_n_0
connect spare_c6_r0_19 A eco_lm_mode_next_n_0
connect spare_c6_r0_19 Y eco_lm_mode_next_0
connect spare_c9_r1_1 D eco_lm_mode_next_0
connect spare_c9_r1_1 Q eco_lm_mode3_0
net eco_lm_mode_next_n_1
net eco_lm_mode_next_1
net eco_lm_mode3_1
connect spare_c6_r0_13 A1 _04089_
connect spare_c6_r0_13 A2 eco_lm_entry1_1
connect spare_c6_r0_13 B1 eco_lm_entry0_1
connect spare_c6_r0_13 B2 net2483
connect spare_c6_r0_13 Y eco_lm_mode_next_n_1
connect spare_c6_r0_20 A eco_lm_mode_next_n_1
connect spare_c6_r0_20 Y eco_lm_mode_next_1
connect spare_c9_r1_6 D eco_lm_mode_next_1
connect spare_c9_r1_6 Q eco_lm_mode3_1

# E = mode[1] ? mode[0] : (mode[0] ? F' : L'), after the loop's selection:
# L' taken at _03574_ and F' at _03902_, beside the loop register's D nets, which keep
# their loads. E's two drivers split its loads by distance.
net eco_lm_layer_choice
net eco_lm_mode3_n_1
net eco_lm_layer_n
net eco_lm_layer_near
net eco_lm_layer_far_0
net eco_lm_layer_far_1
net eco_lm_layer_far
connect spare_c8_r0_7 A0 _03574_
connect spare_c8_r0_7 A1 _03902_
connect spare_c8_r0_7 S eco_lm_mode3_0
connect spare_c8_r0_7 X eco_lm_layer_choice
connect spare_c8_r0_17 A eco_lm_mode3_1  # B stays on its tie low: an inverter
connect spare_c8_r0_17 Y eco_lm_mode3_n_1
connect spare_c8_r0_9 A1 eco_lm_mode3_1
connect spare_c8_r0_9 A2 eco_lm_mode3_0
connect spare_c8_r0_9 B1 eco_lm_mode3_n_1
connect spare_c8_r0_9 B2 eco_lm_layer_choice
connect spare_c8_r0_9 Y eco_lm_layer_n
connect spare_c8_r0_15 B1 eco_lm_layer_n
connect spare_c8_r0_15 Y eco_lm_layer_near
connect spare_c8_r0_19 A eco_lm_layer_n
connect spare_c8_r0_19 Y eco_lm_layer_far_0
connect spare_c7_r0_18 A eco_lm_layer_far_0
connect spare_c7_r0_18 X eco_lm_layer_far_1
connect spare_c6_r0_18 A eco_lm_layer_far_1
connect spare_c6_r0_18 X eco_lm_layer_far

# The east record's loads of L' move onto E.
connect u_assigner.u_east_queue.g_ring[1].record[22]$_DFF_PP0_ D eco_lm_layer_near  # was on net2614, 118 um away
connect rebuffer2624 A eco_lm_layer_near  # was on net10874, 120 um away
connect u_assigner.u_east_queue.g_ring[2].record[22]$_DFF_PP0_ D eco_lm_layer_near  # was on net2614, 130 um away
connect u_assigner.u_east_queue.g_ring[0].record[22]$_DFF_PP0_ D eco_lm_layer_near  # was on net2614, 139 um away
connect rebuffer2625 A eco_lm_layer_far  # was on net7238, 551 um away
connect _26923_ B eco_lm_layer_far  # was on net7238, 552 um away
connect _26917_ B_N eco_lm_layer_far  # was on net7238, 555 um away
connect rebuffer2620 A eco_lm_layer_far  # was on net7238, 559 um away
connect _26919_ B_N eco_lm_layer_far  # was on net7238, 561 um away

# Clock, reset and scan chain of each new flip-flop: the leaf of its group's
# gated clock nearest the spare, the group's reset, and a chain link of that
# leaf (X -> new -> Y, with Y's scan enable).
connect spare_c5_r0_1 CLK clknet_leaf_0__00324_  # 68 um to the leaf
connect spare_c5_r0_1 RESET_B net7873
connect spare_c5_r0_1 SCD u_regport.block_rows[4]  # output of u_regport.block_rows[4]$_DFFE_PP0P_
connect spare_c5_r0_1 SCE net7408
connect u_regport.block_rows[1]$_DFFE_PP1P_ SCD eco_lm_reg_0  # was u_regport.block_rows[4]
connect spare_c5_r0_6 CLK clknet_leaf_1__00324_  # 71 um to the leaf
connect spare_c5_r0_6 RESET_B net7873
connect spare_c5_r0_6 SCD u_regport.block_rows[5]  # output of u_regport.block_rows[5]$_DFFE_PP0P_
connect spare_c5_r0_6 SCE net8443
connect u_regport.hysteresis[3]$_DFFE_PP0P_ SCD eco_lm_reg_1  # was u_regport.block_rows[5]
connect spare_c5_r0_12 CLK clknet_leaf_0__00321_  # 50 um to the leaf
connect spare_c5_r0_12 SCD u_regport.u_copy_sender.held_data[2]  # output of u_regport.u_copy_sender.held_data[2]$_DFF_P_
connect spare_c5_r0_12 SCE net8441
connect u_regport.u_copy_sender.held_data[1]$_DFF_P_ SCD eco_lm_held_0  # was u_regport.u_copy_sender.held_data[2]
connect spare_c6_r0_1 CLK clknet_leaf_3__00321_  # 72 um to the leaf
connect spare_c6_r0_1 SCD u_regport.u_copy_sender.held_data[14]  # output of u_regport.u_copy_sender.held_data[14]$_DFF_P_
connect spare_c6_r0_1 SCE net8446
connect u_regport.u_copy_sender.held_data[18]$_DFF_P_ SCD eco_lm_held_1  # was u_regport.u_copy_sender.held_data[14]
connect spare_c6_r0_6 CLK clknet_leaf_3__00302_  # 6 um to the leaf
connect spare_c6_r0_6 RESET_B net4668
connect spare_c6_r0_6 SCD u_regport.u_copy_receiver.data_out[10]  # output of u_regport.u_copy_receiver.data_out[10]$_DFF_PP0_
connect spare_c6_r0_6 SCE net8093
connect u_regport.u_copy_receiver.data_out[18]$_DFF_PP0_ SCD eco_lm_recv_0  # was u_regport.u_copy_receiver.data_out[10]
connect spare_c6_r0_12 CLK clknet_leaf_4__00302_  # 12 um to the leaf
connect spare_c6_r0_12 RESET_B net5548
connect spare_c6_r0_12 SCD u_regport.u_copy_receiver.data_out[13]  # output of u_regport.u_copy_receiver.data_out[13]$_DFF_PP0_
connect spare_c6_r0_12 SCE net4288
connect u_regport.u_copy_receiver.data_out[15]$_DFF_PP0_ SCD eco_lm_recv_1  # was u_regport.u_copy_receiver.data_out[13]
connect spare_c7_r0_1 CLK clknet_leaf_8__00299_  # 97 um to the leaf
connect spare_c7_r0_1 RESET_B net5501
connect spare_c7_r0_1 SCD u_assigner.u_east_queue.g_ring[2].record[21]  # output of u_assigner.u_east_queue.g_ring[2].record[21]$_DFF_PP0_
connect spare_c7_r0_1 SCE net4326
connect u_strips.g_entry[0].penalty[9]$_DFF_PP0_ SCD eco_lm_entry0_0  # was u_assigner.u_east_queue.g_ring[2].record[21]
connect spare_c7_r0_6 CLK clknet_leaf_8__00299_  # 96 um to the leaf
connect spare_c7_r0_6 RESET_B net5501
connect spare_c7_r0_6 SCD u_assigner.u_east_queue.g_ring[0].record[21]  # output of u_assigner.u_east_queue.g_ring[0].record[21]$_DFF_PP0_
connect spare_c7_r0_6 SCE net4305
connect u_strips.g_entry[0].hysteresis[11]$_DFF_PP0_ SCD eco_lm_entry0_1  # was u_assigner.u_east_queue.g_ring[0].record[21]
connect spare_c7_r0_12 CLK clknet_leaf_4__00300_  # 109 um to the leaf
connect spare_c7_r0_12 RESET_B net5501
connect spare_c7_r0_12 SCD u_strips.g_entry[1].penalty[8]  # output of u_strips.g_entry[1].penalty[8]$_DFF_PP0_
connect spare_c7_r0_12 SCE net4041
connect u_strips.g_entry[1].penalty[10]$_DFF_PP0_ SCD eco_lm_entry1_0  # was u_strips.g_entry[1].penalty[8]
connect spare_c6_r1_1 CLK clknet_leaf_1__00300_  # 119 um to the leaf
connect spare_c6_r1_1 RESET_B net5588
connect spare_c6_r1_1 SCD u_regport.u_copy_receiver.data_out[33]  # output of u_regport.u_copy_receiver.data_out[33]$_DFF_PP0_
connect spare_c6_r1_1 SCE net6526
connect u_strips.g_entry[1].hysteresis[3]$_DFF_PP0_ SCD eco_lm_entry1_1  # was u_regport.u_copy_receiver.data_out[33]
connect spare_c9_r1_1 CLK clknet_leaf_0__00270_  # 46 um to the leaf
connect spare_c9_r1_1 RESET_B net8421
connect spare_c9_r1_1 SCD u_assigner.y_3[0]  # output of u_assigner.y_3[0]$_DFF_PP0_
connect spare_c9_r1_1 SCE net8023
connect u_assigner.y_3[5]$_DFF_PP0_ SCD eco_lm_mode3_0  # was u_assigner.y_3[0]
connect spare_c9_r1_6 CLK clknet_leaf_0__00270_  # 49 um to the leaf
connect spare_c9_r1_6 RESET_B net8421
connect spare_c9_r1_6 SCD u_assigner.y_3[6]  # output of u_assigner.y_3[6]$_DFF_PP0_
connect spare_c9_r1_6 SCE net8023
connect u_assigner.y_3[0]$_DFF_PP0_ SCD eco_lm_mode3_1  # was u_assigner.y_3[6]
