# Power and IR drop on the sustained READ(10) workload
[power]
mode = "func"
workload = "test=workload"

# Release 2.0 recovers power by clock gating: 10% below release 1.1's 88.654 mW on this
# workload (run r024) is 79.789 mW.
[[goal]]
figure = "power_mw"
max = 79.78
