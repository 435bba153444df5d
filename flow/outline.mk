# outline frozen with the RTL of commit 86c08a8 at W = 3 (doc/specification.rst, Size); the
# figures were derived once by scripts/outline.py from that netlist and are fixed here
export DIE_AREA = 0 0 2038.4 1274.96
export CORE_AREA = 20.16 22.68 2018.40 1254.96
