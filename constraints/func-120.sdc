# functional mode of the 120 MHz grade
set lva_mode func
set lva_grade 120
source constraints/lva.sdc
source constraints/func_cases.sdc
