include = "signoff/tap_tile.limits.toml"
design = "designs/tap_tile.json"

[files]
synth = "build/tap_tile/1_synth.v"
odb = "build/tap_tile/6_final.odb"
gds = "build/tap_tile/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tap_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tap_tile.shift.sdc"]

[timing]
max_fanout = 8
max_slew_ns = 1.0

# port budgets, derived in the constraints manual
[[timing.port]]
name = ["clk_core"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["rst_n", "cmd_*", "err_*", "step*", "leak*", "tap_req", "tap_write", "tap_index*", "tap_rail", "tap_wdata*"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["psum_*", "tap_rdata*"]
output_ns = [0.0, 2.5]
load_ff = 20.0

[[timing.port]]
name = ["line_in*"]
input_ns = [-0.3, 3.65]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["line_out*"]
output_ns = [0.0, 3.65]
load_ff = 10.0

[[timing.port]]
name = ["scan_en", "scan_mode"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [-0.3, 2.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 2.5]
load_ff = 10.0

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [-0.3, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chain is stitched after placement"

# bench at the tile's own ports, which a release run does not count
[[extra_bench]]
top = "tile_tb"
files = ["tb/merlot_model.sv", "tb/tile_tb.sv"]
plusargs = ["+test=port +seed=1", "+test=adapt +seed=2", "+test=random +seed=3"]
