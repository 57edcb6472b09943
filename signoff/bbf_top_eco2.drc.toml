# The changed strip top under the kit's extra DRC rules, run once with the drc check alone:
#   signoff run signoff/bbf_top_eco2.drc.toml --only drc --out build/signoff/bbf_top_eco2_drc
# The full sign-off of the changed top (signoff/bbf_top_eco2.toml) leaves the extra rules out, as
# the top's does, since they take over an hour on one core.
include = ["signoff/bbf_top.limits.toml", "signoff/bbf_top.feed.toml"]
design = "build/eco/grow_damp/design.json"

[files]
synth = "build/eco/grow_damp/synth/bbf_top/netlist.v"
def = "build/flow/bbf_top_eco2/final.def"
gds = "build/flow/bbf_top_eco2/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "bbf_lane"
lef = "build/flow/bbf_lane/views/bbf_lane.lef"
gds = "build/flow/bbf_lane/final.gds"
lib = { slow = "build/flow/bbf_lane/views/bbf_lane_slow.lib", typical = "build/flow/bbf_lane/views/bbf_lane_typ.lib", fast = "build/flow/bbf_lane/views/bbf_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bbf_top.func.sdc"]

[decks]
extra_rules = true
