set lva_port_driver 0
source constraints/func-$::env(LVA_GRADE).sdc
