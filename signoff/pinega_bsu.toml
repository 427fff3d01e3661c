include = "signoff/pinega_bsu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pinega_bsu/results/asap7/pinega_bsu/base/1_2_yosys.v"
odb = "build/pinega_bsu/results/asap7/pinega_bsu/base/6_final.odb"
gds = "build/pinega_bsu/results/asap7/pinega_bsu/base/6_final.gds"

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
from = ["u_cdc.hold_write", "u_cdc.hold_address", "u_cdc.hold_wdata", "u_cdc.read_hold"]
reason = "held from a request start to the next, and taken only behind the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "both resets are asynchronous at the pin and enter reset synchronizers in each domain that uses them"
