include = ["signoff/sukhothai.limits.toml", "signoff/sukhothai_common.toml", "signoff/power_$power.toml",
  "signoff/power_sources.toml"]
name = "sukhothai-$power"
design = "$sources/design.json"

# -D power=shift gives the shift workload, and -D sources=DIR a copy of the sources with its own
# design.json (a bad input of make check-cases)
[vars]
power = "func"
sources = "."

[files]
synth = "build/sukhothai/1_synth.v"
odb = "build/sukhothai/final.odb"
gds = "build/sukhothai/final.gds"
