# modes, macros, crossings and listed cases of the block

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# resets: the raw pins reach only their two-stage synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets"

# register copy and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.u_copy_receiver.request", "u_regport.u_copy_sender.acknowledge", "u_regport.u_status_receiver.request", "u_regport.u_status_sender.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_copy_sender.held_data", "u_regport.u_status_sender.held_data"]
reason = "holding registers change only while the acknowledge is low, stay unchanged for a quiet period after a reset of their domain, and are sampled only under the synchronized acknowledge"

[power]
workload = "test=workload"

# block starts against the last line of each window, a strip of more than 32
# block rows, and a core reset while the read scheduler holds a descriptor
[[extra_bench]]
top = "survivor_tb"
files = ["tb/survivor_tb.sv"]
plusargs = ["+test=last_line", "+test=long_strip", "+test=held_reset"]

[[allow]]
what = "unread_input"
names = ["cfg_wdata[14]", "cfg_wdata[15]"]
reason = "the registers hold at most 14 bits, and write data above bit 13 is ignored as the interface specifies"
