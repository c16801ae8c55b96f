include = "signoff/srr_tile.limits.toml"
design = "designs/srr_tile.json"

[files]
synth = "build/srr_tile/1_synth.v"
def = "build/srr_tile/final/srr_tile.def"
gds = "build/srr_tile/final/srr_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/srr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srr_tile_shift.sdc"]

# the tile's own budgets, derived from the top floorplan
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer or test mux of its own; the port keeps the tile's pin list equal at every level"
