# ------------------------------------------------------------------------------
# redbox.toml  Sign-off configuration of the redbox chip
# ------------------------------------------------------------------------------

include = ["signoff/redbox.limits.toml", "signoff/redbox.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/redbox.v"
def   = "build/layout/results/ihp-sg13g2/redbox/base/6_final.def"
gds   = "build/layout/results/ihp-sg13g2/redbox/base/6_final.gds"

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Every data net at 1.0 ns of slew or less; the constraints of both modes set
# the same limit on the design (RedBox Specification, section 11.7).
[timing]
max_slew_ns = 1.0

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Small views of the layout, committed in handoff/ by make handoff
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

# Power of the chip without its pads, at the typical corner on the workload:
# 15% below the 32.49 mW of release 1.0.1. The pads' power is set by the
# 10 pF board loads and the workload, and is reported beside it.
[[goal]]
figure = "core_power_mw"
value  = "power_mw - pad_power_mw"
max    = 27.6
