# ------------------------------------------------------------------------------
# redbox-eco1.toml  Sign-off configuration of release 1.2, the functional ECO
# ------------------------------------------------------------------------------

include = ["signoff/redbox.limits.toml", "signoff/redbox.common.toml"]
name    = "redbox-eco1"
design  = "eco/design.json"

# Patched RTL and its synthesis, and the ECO's layout
[files]
synth = "build/eco/synth/redbox.v"
def   = "build/layout/results/ihp-sg13g2/redbox/eco1/6_final.def"
gds   = "build/layout/results/ihp-sg13g2/redbox/eco1/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The ECO starts from release 1.1's routed database as make rebuilds it. Only
# the gates that the ECO's diff removes and the fill cells that its plan gives
# to the new gates may leave the placement. The list is written by
# scripts/eco_except.py from eco/diff.txt and eco/plan.txt before the patch is
# laid out, and make signoff checks that it still is.
[frozen]
start  = "build/layout/results/ihp-sg13g2/redbox/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "dead gates of the patch and the fill cells on the new gates' sites"
except = [
    # gates of the diff that the new logic leaves without loads
    "rebuffer2966",
    "u_core.u_config._08409_",
    "u_core.u_config._08410_",
    "u_core.u_config._08414_",
    "u_core.u_config._08418_",
    "u_core.u_config._08425_",
    "u_core.u_config._08426_",
    "u_core.u_config._08427_",
    "u_core.u_config._08428_",
    "u_core.u_port_a._06405_",
    "u_core.u_port_a._06680_",
    "u_core.u_port_a._06681_",
    "u_core.u_port_a._06682_",
    "u_core.u_port_a._06683_",
    "u_core.u_port_a._06685_",
    "u_core.u_port_a._06686_",
    "u_core.u_port_a._06689_",
    "u_core.u_port_a._06690_",
    "u_core.u_port_a._06691_",
    "u_core.u_port_a._06694_",
    "u_core.u_port_b._06711_",
    "u_core.u_port_b._06712_",
    "u_core.u_port_b._06713_",
    "u_core.u_port_b._06714_",
    "u_core.u_port_b._06718_",
    "u_core.u_port_b._06721_",
    "u_core.u_port_b._06722_",
    "u_core.u_port_b._06723_",
    "u_core.u_port_b._06726_",
    "u_core.u_port_c._05537_",
    "u_core.u_port_c._05544_",
    "u_core.u_port_c._05545_",
    "u_core.u_port_c._05558_",
    "u_core.u_port_c._05559_",
    # fill cells that give their sites to the new gates
    "FILLER_113_1441", "FILLER_113_1445", "FILLER_114_1448", "FILLER_114_1452",
    "FILLER_115_1372", "FILLER_115_1380", "FILLER_115_1445", "FILLER_117_1260",
    "FILLER_117_1280", "FILLER_117_1282", "FILLER_117_1297", "FILLER_117_1305",
    "FILLER_131_4244", "FILLER_131_4248", "FILLER_131_4250", "FILLER_133_2270",
    "FILLER_133_2278", "FILLER_133_2613", "FILLER_133_4226", "FILLER_133_4234",
    "FILLER_136_2278", "FILLER_136_2359", "FILLER_136_2367", "FILLER_136_389",
    "FILLER_136_393", "FILLER_136_395", "FILLER_136_425", "FILLER_136_4294",
    "FILLER_137_2098", "FILLER_137_393", "FILLER_137_397", "FILLER_138_4298",
    "FILLER_138_4306", "FILLER_138_4319", "FILLER_139_4271", "FILLER_140_1943",
    "FILLER_140_1951", "FILLER_140_2332", "FILLER_140_2336", "FILLER_140_338",
    "FILLER_140_342", "FILLER_140_390", "FILLER_140_4280", "FILLER_140_4330",
    "FILLER_140_4338", "FILLER_141_211", "FILLER_141_219", "FILLER_141_274",
    "FILLER_141_278", "FILLER_141_334", "FILLER_141_350", "FILLER_141_366",
    "FILLER_141_374", "FILLER_141_390", "FILLER_141_398", "FILLER_141_4293",
    "FILLER_142_252", "FILLER_142_260", "FILLER_142_379", "FILLER_142_4307",
    "FILLER_142_4318", "FILLER_143_287", "FILLER_143_4328", "FILLER_143_4336",
    "FILLER_143_4368", "FILLER_144_4304", "FILLER_144_4306", "FILLER_144_4353",
    "FILLER_144_4361", "FILLER_145_2029", "FILLER_145_2033", "FILLER_145_352",
    "FILLER_145_360", "FILLER_145_368", "FILLER_145_384", "FILLER_145_392",
    "FILLER_145_400", "FILLER_145_408", "FILLER_145_4269", "FILLER_145_4297",
    "FILLER_145_4305", "FILLER_145_4309", "FILLER_145_431", "FILLER_145_4311",
    "FILLER_145_439", "FILLER_147_4296", "FILLER_147_4408", "FILLER_147_4416",
    "FILLER_147_4432", "FILLER_147_4440", "FILLER_147_4444", "FILLER_148_4278",
    "FILLER_148_4280", "FILLER_149_390", "FILLER_149_414", "FILLER_150_4498",
    "FILLER_151_4259",
]

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Small views committed in handoff/ by make handoff, compared with make views
[[rebuilt]]
committed = "handoff/redbox.lef"
built     = "build/views/redbox.lef"

[[rebuilt]]
committed = "handoff/redbox_pads.txt"
built     = "build/views/redbox_pads.txt"

[[rebuilt]]
committed = "handoff/redbox_scan_chains.txt"
built     = "build/views/redbox_scan_chains.txt"

[[rebuilt]]
committed = "handoff/gate_arrivals.txt"
built     = "build/views/gate_arrivals.txt"

[[rebuilt]]
committed = "handoff/redbox_arcs.txt"
built     = "build/views/redbox_arcs.txt"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Power of the chip without its pads, at the typical corner on the workload,
# as in release 1.1
[[goal]]
figure = "core_power_mw"
value  = "power_mw - pad_power_mw"
max    = 27.6
