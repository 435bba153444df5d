set lva_mode func
source constraints/lva.sdc
