export DESIGN_NAME = lva
export DESIGN_NICKNAME = lva
export PLATFORM = ihp-sg13g2

# netlist and constraints
export SYNTH_NETLIST_FILES = $(LVA_NETLIST)
export SDC_FILE = $(LVA_ROOT)/constraints/flow.sdc
export LVA_FLOW_SDC = $(SDC_FILE)

# SRAM views at every corner
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

export NUM_CORES = 8

# floorplan
include $(LVA_ROOT)/flow/outline.mk
export MAKE_TRACKS = $(LVA_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(LVA_ROOT)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(LVA_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LVA_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 10 20
export TAPCELL_TCL = $(LVA_ROOT)/flow/rows.tcl
export PDN_TCL = $(LVA_ROOT)/flow/pdn.tcl

export REMOVE_ABC_BUFFERS = 1

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LVA_ROOT)/flow/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(LVA_ROOT)/flow/pre_global_place.tcl
# the ports are buffered in flow/pre_global_place.tcl
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(LVA_ROOT)/flow/port_drivers.tcl
export PRE_IO_PLACEMENT_TCL = $(LVA_ROOT)/flow/pins.tcl
export PRE_RESIZE_TCL = $(LVA_ROOT)/flow/spares.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export TNS_END_PERCENT = 100

# clock tree
# These options replace the flow's CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so
# the kit's fanout limit of 8 is repeated here. A buffer distance is left out
# because, given one, the tree builder replaced the root buffer.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 $(PNR_CTS_OPTIONS)
# The 512 x 32 SRAMs are clocked earlier than the registers behind them by a
# small tree of their own from the clk pin's buffer (flow/sram_clock_tap.tcl),
# by at least this lead in ns at the slow corner. The read paths kept about
# the lead less 0.27 ns after the tree's repair (run 113), so 0.6 ns leaves
# them about 0.3 ns.
export LVA_SRAM_LEAD_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist
export LVA_SRAM_CLOCK_LEAD_MIN = 0.6
export PRE_CTS_TCL = $(LVA_ROOT)/flow/clock_root.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LVA_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15

# The repairs aim at the 144 MHz grade's setup margin of 0.15 ns with 50 ps
# for the difference between the flow's timing and the sign-off's. The same
# layout then keeps at least 0.15 ns plus 35% of the 1.389 ns longer period,
# 0.64 ns, at 120 MHz, whose target is 0.55 ns. With no margin the repairs
# left the east ready input into record_sent on a nor2b_1 with 1.6 ns of
# transition at +0.06 ns (run 090); the constraints' maximum transition now
# bars such a cell.
export SETUP_SLACK_MARGIN = 0.2

# routing and finishing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
