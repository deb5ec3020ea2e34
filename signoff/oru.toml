include = ["signoff/oru.limits.toml", "signoff/oru_power.toml"]
design = "design.json"

# The final stage's database in build/flow is the default. -D final=3_4_place
# judges the placed one, and -D flow=build/OTHER another build folder.
[vars]
final = "6_final"
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$final.odb"
gds = "$flow/6_final.gds"

# SRAMs
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# modes, func first
[[mode]]
name = "func"
sdc = ["flow/constraints/oru.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/oru.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/oru.sdc"]

# bridge crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_toggle", "u_regs.resp_toggle", "u_regs.core_up"]
reason = "the bridge's request and response toggles and the core's ready flag, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_addr", "u_ahb.hrdata", "u_regs.host_wdata", "u_regs.resp_error"]
reason = "request and response words, held until their toggle has crossed; hrdata holds the write data on its way in, and the core's command word (host_wdata) holds the read data on its way out"

# resets
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.state", "u_ahb.hreadyout", "u_ahb.hresp", "u_ahb.hrdata"]
modes = ["func", "bist"]
reason = "the AHB slave's transfer flops take hresetn unsynchronised, since AHB releases it on an hclk edge and without a transfer their next state equals the reset state"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func", "bist"]
reason = "both resets assert asynchronously and release through reset synchronisers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "test mode drives every asynchronous reset straight from its pin"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into chains after global placement"
