include = ["signoff/sukhothai.limits.toml", "signoff/sukhothai_common.toml", "signoff/power_$power.toml",
  "signoff/power_sources.toml"]
name = "sukhothai_host-$power"
design = "build/host/src/design.json"

# -D power=shift gives the shift workload
[vars]
power = "func"

[files]
synth = "build/host/1_synth.v"
odb = "build/host/final.odb"
gds = "build/host/final.gds"
