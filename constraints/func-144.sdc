# functional mode of the 144 MHz grade
set lva_mode func
set lva_grade 144
source constraints/lva.sdc
source constraints/func_cases.sdc
