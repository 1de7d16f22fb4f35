include = ["signoff/sukhothai.limits.toml", "signoff/sukhothai_common.toml", "signoff/power_$power.toml",
  "signoff/power_sources.toml"]
name = "sukhothai-$power"
design = "design.json"

# -D power=shift gives the shift workload
[vars]
power = "func"

[files]
synth = "build/sukhothai/1_synth.v"
odb = "build/sukhothai/final.odb"
gds = "build/sukhothai/final.gds"
