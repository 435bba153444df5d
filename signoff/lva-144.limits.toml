# sidneyia-lva, 144 MHz grade: the layered vector assigner for a 144 Hz panel, one flat block in IHP SG13G2
# corners are the kit's defaults: slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
kind = "block"
kit = "ihp-sg13g2"
cells = 31000                         # planned size, about 31,000 cells; 1.5 times it is allowed

[limits]
ir_drop_pct = 3.0                     # static drop per rail

[routing]
top_layer = "Metal5"                  # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"        # TopMetal2 belongs to the chip

# clocks: mode-specific entries first, since the first match binds
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.944                     # 144 MHz core clock: 72 interpolated frames/s, 90% edge band, 134.4 Mpixel/s
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0                      # 50 MHz configuration clock, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                      # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]         # any other clock, in any mode

# port budgets by interface, in percent of the delay's clock period
[[timing.port]]
name = ["out_*"]                      # east: vector out and its ready input
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["ref_*"]                      # north: previous and next frame luma
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["vec_*"]                      # west: block vectors
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["cfg_*"]                      # south: register port on cfg_clk
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]                          # scan and test ports in the functional mode
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]                          # every port in scan shift
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# the eight SRAMs: six 512x32, one 256x48, one 256x16
[[goal]]
figure = "macro_area_um2"
min = 577000

# sustained alternating-layer workload: one edge-band pixel per cycle
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

[[goal]]
figure = "bench_stall_cycles"
max = 0

# about 31,000 cells: the synthesized count within 10% of the planned size
[[goal]]
figure = "synth_cells"
max = 34100

# the outline of release 1.1, 2038.40 x 1274.96 um (53% starting utilization of the RTL frozen
# for 1.1), fixed in the chip's floorplan
[[goal]]
figure = "die_area_um2"
min = 2598800
max = 2598960

# power on the alternating-layer workload at 144 MHz, with its parasitics: the 120 MHz
# budget of 50 mW is 0.417 nJ a pixel and release 1.4 drew 0.375 nJ (44.99 mW); 56 mW is
# 0.389 nJ a pixel, 1.4's energy plus 3.7% for the upsizing that the shorter period needs
[[goal]]
figure = "power_mw"
max = 56.0
