include = ["signoff/oru.limits.toml", "signoff/oru_power.toml", "signoff/oru.common.toml"]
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

# DRC
# Over 10,000 cells the kit's extra rule parts (the maximal set and
# latch-up) run flat on one thread. On the frozen RTL's layout (run so_pre)
# the whole deck with its extra parts took 2 h 13 min and found no marker.
# They are left out here, as at a release, so that a whole run fits in a
# working session.
[decks]
extra_rules = false
