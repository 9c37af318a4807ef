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
# the gates that the ECO's diff removes may leave the placement. The list is
# written by scripts/eco_except.py from eco/diff.txt before the patch is laid
# out, and make signoff checks that it still is. The fill cells that give
# their sites to the new gates are listed in eco/plan.txt and not here: the
# placement check does not count fill cells, and fails on a name that matches
# no change.
[frozen]
start  = "build/layout/results/ihp-sg13g2/redbox/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "gates that the patch leaves without loads, removed with it"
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
