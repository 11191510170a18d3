include = "signoff/fdps.limits.toml"
name = "fdps"
design = "design.json"
patience = 4

# The kit's extra DRC rules, left out of the release runs, judged once on the release layout in a run of
# their own: signoff run signoff/fdps_extra_drc.toml --only drc --out build/signoff/extra-drc
[vars]
flow = "build/flow"
variant = "eco"

[files]
synth = "$flow/results/ihp-sg13g2/fdps/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/fdps/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/fdps/$variant/6_final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
