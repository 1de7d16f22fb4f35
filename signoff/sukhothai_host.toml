include = ["signoff/sukhothai.limits.toml", "signoff/sukhothai_common.toml", "signoff/power_$power.toml",
  "signoff/power_sources.toml", "signoff/sukhothai_host_removed.toml"]
name = "sukhothai_host-$power"
design = "build/$copy/src/design.json"

# -D power=shift gives the shift workload, -D stage=NAME judges an earlier database of the ECO,
# and -D copy=NAME another patched copy of the sources (a bad input of make check-cases)
[vars]
power = "func"
stage = "final"
copy = "host"

[files]
synth = "build/host/1_synth.v"
odb = "build/host/$stage.odb"
gds = "build/host/final.gds"

# Release 1.0's final database is the start. Its pins, outline, placement and clock tree stay
# as they are: new cells go into free sites, and no register is added.
[frozen]
start = "build/sukhothai/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO size, estimated before the first run from the logic difference on the placed database
# (435 cells added and 297 removed there), with room for the repair rounds' buffers and diodes
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "nets_rerouted"
max = 2000
