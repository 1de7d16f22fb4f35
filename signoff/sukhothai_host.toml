include = ["signoff/sukhothai.limits.toml", "signoff/sukhothai_common.toml", "signoff/power_$power.toml",
  "signoff/power_sources.toml"]
name = "sukhothai_host-$power"
design = "build/host/src/design.json"

# -D power=shift gives the shift workload; -D stage=NAME judges an earlier database of the ECO
[vars]
power = "func"
stage = "final"

[files]
synth = "build/host/1_synth.v"
odb = "build/host/$stage.odb"
gds = "build/host/final.gds"
