include = [
  "signoff/gherla_epq.limits.toml",
  "signoff/gherla_epq.power.toml",
  "signoff/gherla_epq.common.toml",
]
design = "design.json"

[vars]
flow = "build/flow"
final = "build/flow/10_final"
platform = "build/platform/asap7"

[files]
synth = "$flow/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# FROZEN BOUNDARY
[frozen]
start = "flow/pin_plan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The block's ports, pin shapes and outline are the chip's interface, fixed from release 1.3 by the pin plan, and must not move between releases."
