# outline frozen with the RTL at W = 3 (doc/specification.rst, Size)
export DIE_AREA = 0 0 2112.32 1320.32
export CORE_AREA = 20.16 22.68 2092.32 1300.32
