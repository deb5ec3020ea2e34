# ORU sign-off: the part that both revisions share, included by oru.toml,
# oru_revb.toml and oru_deck.toml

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

# inputs that the design leaves unread
# (Flat synthesis also tied eight stream-number bits of rel_data that the port
# fixes. Mapped unit by unit, the release unit does not see that its input
# bits are fixed, so those outputs stay at 0 through its registers instead of
# tie cells, and the structure check no longer finds them constant.)
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave without burst tracking treats SEQ as NONSEQ, so htrans[1] alone marks a transfer"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into chains after global placement"
