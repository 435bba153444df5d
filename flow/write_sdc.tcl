# The functional constraints of one speed grade (LVA_GRADE) as the timer
# holds them on the routed layout, with the port delays referred to the mean
# clock arrival of its extracted tree, for the hand-off.
source $env(LVA_ROOT)/flow/routed_session.tcl
source constraints/func-$::env(LVA_GRADE).sdc
write_sdc -no_timestamp $env(SDC_OUT)
puts "constraints of the $::env(LVA_GRADE) MHz grade: $env(SDC_OUT)"
