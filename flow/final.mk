# final stage settings, read by flow/final.tcl

# FINAL_ECO=0 writes the routed database as it is, without the metal ECO
export FINAL_ECO ?= 1

# A hold miss that repair leaves gets a delay cell if its setup slack is at least
# ECO_DELAY_SETUP ns, which covers the cell at the slow corner.
export ECO_DELAY_CELL = sg13g2_dlygate4sd1_1
export ECO_DELAY_SETUP = 1.0

# hold margin of ECO repair: 0.03 ns left a new miss of -0.002 ns in round 2 of run r015
export ECO_HOLD_MARGIN = 0.05

# setup margin of ECO repair, for setup and for the delay that hold repair adds
# With none, run r026's last round left an engine path to E0 at +0 ns on placement
# estimates, and the extraction of its new wires put it at -0.021 ns.
export ECO_SETUP_MARGIN = 0.05

# Routed hold misses get delay cells before repair when there are at most this many.
export ECO_DELAY_LIMIT = 20

# buffer at a heavily loaded pin whose cell has no stronger twin (an SRAM output)
export ECO_LOAD_BUFFER = sg13g2_buf_2

# runs of a round on placement estimates, each without the load buffers whose nets kept
# router markers in the runs before
export ECO_ATTEMPTS = 3

# kept out of repair in the rounds on placement estimates
export ECO_DONT_USE = sg13g2_buf_1

# slew at a register or latch clock pin, slow corner, above which its clock driver goes up one size
# The sign-off holds clock pins to 150 ps at the typical corner, which the rounds do not time.
# On run r031's final database the slow slew at a register clock pin was 1.55 to 1.86 times the typical
# one, so 0.215 ns at the slow corner keeps a pin under 139 ps at the typical corner.
export CLOCK_PIN_SLEW = 0.215

# slew at an SRAM input pin, slow corner, above which its driver, or the buffer ahead of a
# driver that is no buffer, goes up in size; the SRAM Liberty allows 0.595 ns there
export SRAM_PIN_SLEW = 0.48

# distances in um from a gate that repair_antennas could not mend at which further diodes go,
# towards each other pin of its net
export ANTENNA_SPREAD = 25 50 100 150 200 300 400
