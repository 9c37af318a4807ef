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
# Goals
# ------------------------------------------------------------------------------

# Power of the chip without its pads, at the typical corner on the workload,
# as in release 1.1
[[goal]]
figure = "core_power_mw"
value  = "power_mw - pad_power_mw"
max    = 27.6
