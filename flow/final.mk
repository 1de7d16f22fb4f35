# final stage settings, read by flow/final.tcl

# FINAL_ECO=0 writes the routed database as it is, without the metal ECO
export FINAL_ECO ?= 1
