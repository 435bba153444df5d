# Function-neutral rehearsal of the metal-only ECO stage. The spare buffer
# spare_c4_r1_18 (cluster c4_r1, 8.6 um west of the register) takes over two
# of the three functional loads of u_assigner.strip_both[4]. That register
# holds a strip-level value and is not part of the depth-order loop. Its
# loads had 4.72 ns or more of setup slack at the slow corner and 0.68 ns or
# more of hold slack at the fast corner on the routed base, so the buffer's
# delay costs no margin that matters, and it adds to hold.

# buffer input from the register's net, off its tie net
connect spare_c4_r1_18 A u_assigner.strip_both[4]

# buffer output drives a new net with the two loads of most setup slack
net eco_rehearsal_strip_both_4
connect spare_c4_r1_18 X eco_rehearsal_strip_both_4
connect _28339_ A2 eco_rehearsal_strip_both_4
connect _28276_ B2 eco_rehearsal_strip_both_4
