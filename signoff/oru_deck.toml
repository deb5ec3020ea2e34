# ORU: the kit's whole DRC deck, its extra rule parts included (the maximal
# set and latch-up), on either revision's final GDS. The sign-off runs of
# oru.toml and oru_revb.toml leave the extra parts out, as a release run does
# over 10,000 cells; this configuration is run with --only drc beside other
# work, since the extra parts run flat on one thread for about five hours
# (runs deck_a and deck_b of release 1.0).
#
#   signoff run signoff/oru_deck.toml --only drc --out build/signoff/deck_a
#   signoff run signoff/oru_deck.toml --only drc -D flow=build/revb/flow -D design=eco/revb/design.json --out build/signoff/deck_b

include = ["signoff/oru.limits.toml", "signoff/oru_power.toml", "signoff/oru.common.toml"]
design = "$design"

# One extra part had not finished after the default 180 minutes (run deck_a,
# beside two whole sign-off runs), so every time-out is tripled.
patience = 3

[vars]
final = "6_final"
flow = "build/flow"
design = "design.json"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$final.odb"
gds = "$flow/6_final.gds"

[decks]
extra_rules = true
