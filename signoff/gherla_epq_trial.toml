include = [
  "signoff/gherla_epq.limits.toml",
  "signoff/gherla_epq.power.toml",
  "signoff/gherla_epq.common.toml",
]
design = "$trial/design.json"

[vars]
base = "build/flow/10_final"
trial = "build/trial"
platform = "build/platform/asap7"

# The resynthesized trial RTL, and the metal-only ECO of the base (make
# metal-eco, make metal-eco-views).
[files]
synth = "$trial/synth/1_synth.v"
odb = "$trial/10_final.odb"
gds = "$trial/10_final.gds"

# FROZEN BASE
# base_layers: the same cells in the same places, fill included, so that only
#   metal and via masks change.
# placement: no cell of the base is moved or removed.
# ports, pins, pin_order: the block's boundary and its abstract stay those of
#   the base.
# outline: die and core as fixed at RTL freeze.
# Logic, netlist and clock tree are left out, because spare gates are joined
# to the logic and a spare flop can move to another clock net.
[frozen]
start = "$base.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
reason = "A metal revision of the released base: spare cells are reconnected and only the changed nets are routed again, so cells, fill, placement, pins and outline stay those of the base."
