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
from = ["u_regs.resp_toggle", "u_regs.core_up", "u_ahb.u_core_up_sync.q"]
reason = "the bridge's response toggle and the two halves' up flags (the hclk half's as host_down), each through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_toggle"]
stages = 3
reason = "the request toggle, through three flops. The hclk half's up flag falls before the toggle restarts and crosses through two, so the core always sees it first"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_addr", "u_ahb.hrdata", "u_regs.host_wdata", "u_regs.resp_error"]
reason = "request and response words, held until their toggle has crossed; hrdata holds the write data on its way in, and the core's command word (host_wdata) holds the read data on its way out"

# resets
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.state", "u_ahb.hreadyout", "u_ahb.hresp"]
modes = ["func", "bist"]
reason = "the AHB slave's transfer flops take hresetn unsynchronised, since AHB releases it on an hclk edge. The SDC gives that release the AHB budget on hclk, and recovery and removal are timed at these flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func", "bist"]
reason = "each reset asserts asynchronously, reaches only its own clock domain and is released there through a reset synchroniser. The other domain's half of the bridge learns of it from the up flags through their synchronisers, so that half goes down and comes up again at its own clock edges"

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
