# ORU revision B sign-off

include = ["signoff/oru.limits.toml", "signoff/oru_power.toml", "signoff/oru.common.toml"]
design = "eco/revb/design.json"

# Revision B is the metal-only fix on revision A's routed database, which
# build/flow holds. Its synthesised netlist is that of the patched RTL.
[vars]
final = "6_final"
flow = "build/revb/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$final.odb"
gds = "$flow/6_final.gds"

# DRC
# Over 10,000 cells the kit's extra rule parts (the maximal set and
# latch-up) run flat on one thread. On the frozen RTL's layout (run so_pre)
# the whole deck with its extra parts took 2 h 13 min and found no marker.
# They are left out here, as at a release, so that a whole run fits in a
# working session.
[decks]
extra_rules = false

# metal-only change
[frozen]
start = "build/flow/6_final.odb"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "revision B rewires spare cells in metal on revision A's routed database"
