# Release 1.2: the STATUS full-scale flags, revision 2 and reset synchronizers that assert on a clock edge,
# made as a functional ECO on release 1.1's routed database. make eco-src writes the patched sources from eco/release-1.2.patch, and make eco builds the rest.
include = ["signoff/pinega_bsu.limits.toml", "signoff/power_sources.toml"]
name = "pinega_bsu_eco"
design = "build/pinega_bsu_eco/src/design.json"
patience = 4

[files]
synth = "build/pinega_bsu_eco/results/asap7/pinega_bsu/base/1_2_yosys.v"
odb = "build/pinega_bsu_eco/results/asap7/pinega_bsu/base/6_final.odb"
gds = "build/pinega_bsu_eco/results/asap7/pinega_bsu/base/6_final.gds"

# Release 1.2 goals
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

[[goal]]
figure = "power_mw"
max = 62.2

[[goal]]
figure = "cell_area_um2"
max = 10800

# Release 1.1's final database, against which the ECO may add only its own cells
# The ten new flops join the clock tree as sinks of existing leaf drivers. The six reset synchronizer flops
# are replaced by flops without asynchronous clear on the same clock nets. The gates of release 1.1 that the
# patch left without a load are swept. make eco-frozen-check holds this list to what the patch stage removed.
# A bus bit's brackets are matched by '*'.
[frozen]
start = "build/pinega_bsu/results/asap7/pinega_bsu/base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "g_lane*.u_lane.stage_l2_clip$_DFF_P_",
  "u_ingress.r8_panel$_DFF_P_",
  "u_ingress.r9_panel$_DFF_P_",
  "u_regs.status_clip0$_SDFF_PN0_",
  "u_regs.status_clip1$_SDFF_PN0_",
  "u_reset_sync.first_flop$_DFF_PN0_",
  "u_reset_sync.reset_out_n$_DFF_PN0_",
  "u_cdc.u_cfg_reset_sync.first_flop$_DFF_PN0_",
  "u_cdc.u_cfg_reset_sync.reset_out_n$_DFF_PN0_",
  "u_cdc.u_port_reset_sync.first_flop$_DFF_PN0_",
  "u_cdc.u_port_reset_sync.reset_out_n$_DFF_PN0_",
  "u_reset_sync.first_flop$_DFF_P_",
  "u_reset_sync.reset_out_n$_DFF_P_",
  "u_cdc.u_cfg_reset_sync.first_flop$_DFF_P_",
  "u_cdc.u_cfg_reset_sync.reset_out_n$_DFF_P_",
  "u_cdc.u_port_reset_sync.first_flop$_DFF_P_",
  "u_cdc.u_port_reset_sync.reset_out_n$_DFF_P_",
  "_112180_",
  "_112181_",
  "_112182_",
  "_112183_",
  "_112184_",
  "_112185_",
  "_112190_",
  "_112191_",
  "_112192_",
  "_112193_",
  "_112195_",
  "_112196_",
  "_112197_",
  "_112198_",
  "_112199_",
  "_113543_",
  "_113544_",
  "_113675_",
]
reason = "the release 1.2 flag flops are new sinks of the clock tree, the reset synchronizer flops are replaced in place on their own clock nets, and the swept gates drove only the old read data of ID and STATUS, and the inverters between the old synchronizer flops"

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

# Committed hand-off views of release 1.2, as make eco-handoff builds them
[[rebuilt]]
committed = "eco/views/pinega_bsu.lef"
built = "build/pinega_bsu_eco/handoff/pinega_bsu.lef"

[[rebuilt]]
committed = "eco/views/pinega_bsu_slow.lib"
built = "build/pinega_bsu_eco/handoff/pinega_bsu_slow.lib"

[[rebuilt]]
committed = "eco/views/pinega_bsu_typical.lib"
built = "build/pinega_bsu_eco/handoff/pinega_bsu_typical.lib"

[[rebuilt]]
committed = "eco/views/pinega_bsu_fast.lib"
built = "build/pinega_bsu_eco/handoff/pinega_bsu_fast.lib"

[[rebuilt]]
committed = "eco/views/func.sdc"
built = "build/pinega_bsu_eco/handoff/func.sdc"

[[rebuilt]]
committed = "eco/views/shift.sdc"
built = "build/pinega_bsu_eco/handoff/shift.sdc"

[[rebuilt]]
committed = "eco/views/pin_order.tsv"
built = "build/pinega_bsu_eco/handoff/pin_order.tsv"

[[rebuilt]]
committed = "eco/views/scan_chains.txt"
built = "build/pinega_bsu_eco/handoff/scan_chains.txt"
