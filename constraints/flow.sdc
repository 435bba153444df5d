# The layout is closed at the 144 MHz grade and signed off at both grades
# (specification, section Speed grades). The flow times the scan paths too,
# with no case analysis.
set lva_mode func
set lva_grade 144
source constraints/lva.sdc
