# Function-neutral rehearsal of the metal-only ECO stage. The spare buffer
# spare_c2_r1_18 (cluster c2_r1, about 5 um from the register) is put between
# two stages of the clusterer's seam edge shift register, seam_edge[79] and
# seam_edge[80]. The net names a register and its loads are registers, so the
# names hold in every build of the same RTL. A register-to-register hop has
# nanoseconds of setup slack, and the buffer only adds to its hold slack.

# buffer input from the first stage's net, off its tie net
connect spare_c2_r1_18 A u_clusterer.seam_edge[79]

# buffer output drives the second stage alone
net eco_rehearsal_seam_edge_80
connect spare_c2_r1_18 X eco_rehearsal_seam_edge_80
connect u_clusterer.seam_edge[80]$_DFF_PP0_ D eco_rehearsal_seam_edge_80
