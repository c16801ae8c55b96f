include = ["signoff/srr_top.limits.toml", "signoff/srr_top.sources.toml"]
design = "designs/srr_top.json"
# the top is some 199,000 cells: its timing audits alone took about 20 minutes a mode on one core
patience = 3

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

# power at the peak workload's steady state, over the first seed's counted window
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# The SRAM's view for sign-off is the platform's Liberty without its placeholder internal power
# and leakage (written by scripts/sram_power_view.py, make power-sources), so that each SRAM
# counts the specification's 2 mW of power.macro_mw alone; its timing is the platform's.
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/srr_top/fakeregfile_128x64.power.lib", typical = "build/srr_top/fakeregfile_128x64.power.lib", fast = "build/srr_top/fakeregfile_128x64.power.lib" }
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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_core.acknowledge", "u_config_core.cfg_ok", "u_config_pclk.request", "u_mbist.done", "u_tap.run"]
reason = "handshake and status levels, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_config_pclk.transfer"]
to = ["u_config_core.shadow"]
reason = "the transfer word is held still from request to acknowledge, and the core captures it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_tap.dr_shift"]
reason = "the fail levels are held from the end of a march until the next start, and the status register takes them only once done is synchronized into tck"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.dr_shift", "u_tap.instruction", "u_tap.ir_shift", "u_tap.run", "u_tap.state", "u_tap.tdo"]
reason = "as IEEE 1149.1 has it, trst_n resets the TAP's flops asynchronously, with or without tck; at the release every flop but the lowest state bit already has its reset value as its next value, so a release near a tck edge leaves the controller in Test-Logic-Reset or Run-Test/Idle"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset_sync.stage1", "u_pclk_reset_sync.stage2"]
reason = "APB reset pin into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_ready_reset_sync.stage1", "u_ready_reset_sync.stage2"]
reason = "core reset pin into the core synchronizer and the one that gates the ready outputs"

[[crossing]]
scheme = "reset"
from = ["u_pclk_reset_sync.stage2"]
reason = "the APB domain's reset level into the core, through a reset synchronizer, to hold ready low while the APB side is in reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the ready synchronizer asserts as soon as the pin falls and gates the rasterizer ready and the ingress accept, so no footprint is taken once reset is asserted; it releases on the second clk edge"

[[crossing]]
scheme = "other"
from = ["presetn"]
reason = "the APB synchronizer asserts as soon as the pin falls and gates pready and the access flop, so no APB access completes once reset is asserted; it releases on the second pclk edge"
