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
