include = ["signoff/pinega_bsu.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/pinega_bsu/results/asap7/pinega_bsu/base/1_2_yosys.v"
odb = "build/pinega_bsu/results/asap7/pinega_bsu/base/6_final.odb"
gds = "build/pinega_bsu/results/asap7/pinega_bsu/base/6_final.gds"

# Goals set by release 1.1 (area and power recovered in the clock tree and the hold repair), kept since
[[goal]]
figure = "cell_area_um2"
max = 10800

[[goal]]
figure = "power_mw"
max = 64.0

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_level", "u_cdc.acknowledge"]
reason = "request and acknowledge levels of the four-phase handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.request_write", "u_cdc.request_address", "u_cdc.request_wdata", "u_cdc.read_hold"]
reason = "held from a request start to the next, and taken only behind the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_flop"]
reason = "asynchronous at the pin, into the first flop of the compute domain's reset synchronizer, in both modes"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cdc.u_cfg_reset_sync.first_flop", "u_cdc.u_port_reset_sync.first_flop"]
reason = "asynchronous at the pin, into the first flops of the reset synchronizers of the register port's two halves, in both modes"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches 16 chains after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where the chain with the cfg_clk flops passes from clk to cfg_clk"

# Constant and unread bits of the ports
[[allow]]
what = "constant_output"
names = ["cfg_rdata[21]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[31]", "rpt_data[23]"]
reason = "no register has these bits and the identifier holds 0 there, and report bit 23 is 0 by the report layout"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest writable field is IDLE[19:0], so bits 20 to 31 of a write are ignored"

# Committed hand-off views, as make handoff builds them
[[rebuilt]]
committed = "views/pinega_bsu.lef"
built = "build/pinega_bsu/handoff/pinega_bsu.lef"

[[rebuilt]]
committed = "views/pinega_bsu_slow.lib"
built = "build/pinega_bsu/handoff/pinega_bsu_slow.lib"

[[rebuilt]]
committed = "views/pinega_bsu_typical.lib"
built = "build/pinega_bsu/handoff/pinega_bsu_typical.lib"

[[rebuilt]]
committed = "views/pinega_bsu_fast.lib"
built = "build/pinega_bsu/handoff/pinega_bsu_fast.lib"

[[rebuilt]]
committed = "views/func.sdc"
built = "build/pinega_bsu/handoff/func.sdc"

[[rebuilt]]
committed = "views/shift.sdc"
built = "build/pinega_bsu/handoff/shift.sdc"

[[rebuilt]]
committed = "views/pin_order.tsv"
built = "build/pinega_bsu/handoff/pin_order.tsv"

[[rebuilt]]
committed = "views/scan_chains.txt"
built = "build/pinega_bsu/handoff/scan_chains.txt"
