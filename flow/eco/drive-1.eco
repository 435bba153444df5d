# Drive measurement on the release 1.4 layout, not a release change: the
# assigner's x_2[10] to x_3[10] hop, a register-to-register net of about
# 430 um, is taken through the two inverters of cluster c6_r0, about 145 um
# west of x_2[10]. The second inverter, here the inv_1, drives the
# remaining net of about 575 um to x_3[10], about the length over which
# release 1.3.1 carried the layer selection. drive-1.eco and drive-4.eco
# differ only in the order of the inv_1 and the inv_4 (make eco-drive).

net eco_drive_x_10_n
net eco_drive_x_10
connect spare_c6_r0_19 A u_assigner.x_2[10]
connect spare_c6_r0_19 Y eco_drive_x_10_n
connect spare_c6_r0_20 A eco_drive_x_10_n
connect spare_c6_r0_20 Y eco_drive_x_10
connect u_assigner.x_3[10]$_DFF_PP0_ D eco_drive_x_10
