include = ["signoff/srr_top.limits.toml", "signoff/srr_top.sources.toml"]
design = "designs/srr_top.json"

[files]
synth = "build/srr_top/1_synth.v"
def = "build/srr_top/final/srr_top.def"
gds = "build/srr_top/final/srr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/srr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srr_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "srr_tile"
lef = "build/srr_tile/srr_tile.lef"
gds = "build/srr_tile/final/srr_tile.gds"
lib = { slow = "build/srr_tile/srr_tile.slow.lib", typical = "build/srr_tile/srr_tile.typical.lib", fast = "build/srr_tile/srr_tile.fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

[[allow]]
what = "unread_input"
names = ["rast0_data[125]", "rast1_data[125]", "rast2_data[125]", "rast3_data[125]"]
reason = "bit 125 of a rasterizer footprint is ignored: the ingress writes the neighbour unit's discontinuity flag there"
