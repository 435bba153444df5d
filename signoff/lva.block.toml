# modes, macros, crossings and listed cases of the block

[[mode]]
name = "func"
sdc = ["constraints/func-$grade.sdc"]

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

# block starts against the last line of each window, a strip of more than 32
# block rows, and a core reset while the read scheduler holds a descriptor
[[extra_bench]]
top = "survivor_tb"
files = ["tb/survivor_tb.sv"]
plusargs = ["+test=last_line", "+test=long_strip", "+test=held_reset"]

# each mode case alone, so that a failing case hides no other
[[extra_bench]]
top = "lva_tb"
files = ["tb/lva_tb.sv"]
plusargs = ["+test=workload_mode1 +cases=tests/mode_cases", "+test=workload_mode2 +cases=tests/mode_cases",
            "+test=workload_mode3 +cases=tests/mode_cases", "+test=random_mode1 +cases=tests/mode_cases",
            "+test=random_mode2 +cases=tests/mode_cases", "+test=random_mode3 +cases=tests/mode_cases",
            "+test=mode_switch +cases=tests/mode_cases", "+test=mode_switch_back +cases=tests/mode_cases"]

[[extra_bench]]
top = "lva_tb"
files = ["tb/lva_tb.sv"]
plusargs = ["+test=row_transition_mode1 +cases=tests/mode_cases", "+test=row_transition_mode2 +cases=tests/mode_cases",
            "+test=row_transition_mode3 +cases=tests/mode_cases", "+test=depth_map_mode1 +cases=tests/mode_cases",
            "+test=depth_map_mode2 +cases=tests/mode_cases", "+test=depth_map_mode3 +cases=tests/mode_cases",
            "+test=reset_mode_first +cases=tests/mode_cases", "+test=reset_mode_second +cases=tests/mode_cases"]

# LAYER_MODE written before, inside and after the copy window of each strip
[[extra_bench]]
top = "copy_window_tb"
files = ["tb/copy_window_tb.sv"]
plusargs = ["+case=workload +offsets=-20,-18,-16,-14,-12,-10,-8,-6,-4,-2,0,2,4,6",
            "+case=random +offsets=-7,-6,-5,-4,-3,-2,-1,0,1,2,3,4",
            "+case=row_transition +offsets=-17,-11,-5,-1,3,6,9",
            "+case=depth_map +offsets=-13,-7,-3,1,5,8"]

# a block's records without a gap inside it (interface, Valid/ready
# transfers): a strip of one block row whose next strip's vectors come late,
# over a range of offsets, and random traffic
[[extra_bench]]
top = "block_gap_tb"
files = ["tb/block_gap_tb.sv"]
plusargs = ["+case=named +offsets=-40:20 +period_ns=6.944", "+case=random +seed=1"]

[[allow]]
what = "unread_input"
names = ["cfg_wdata[14]", "cfg_wdata[15]"]
reason = "the registers hold at most 14 bits, and write data above bit 13 is ignored as the interface specifies"
