# routing settings, read by flow/route_global.tcl and flow/route_detail.tcl

# global route: spare room kept per layer
# Adjustments of 0.65 on Metal2 and 0.5 on Metal3 left 7,000 overflow beside the lower
# channels after ten rounds, and 0.3 and 0.25 left 1,900.
export LAYER_ADJUSTMENTS = Metal2 0.3 Metal3 0.25 Metal4 0.1 Metal5 0.1
export GRT_ROUNDS = 10

# detailed route: rounds of search and repair; after ten the markers fell by only a few
# per round (765 to 713 in three rounds of five minutes each)
export DRT_ROUNDS = 10

# repair on global-route parasitics
export ROUTE_HOLD_MARGIN = 0.05

# Slew and load limits are met with margin, because the global-route estimates came out
# short of the extraction on wires that run round an SRAM column (a nand3_1 in run r010:
# no miss at global route, 3.28 ns of slew against 2.51 once extracted).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# antennas
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_MARGIN = 30

# Each round of repair and routing leaves about a tenth of the nets before it. Run r026's first
# ECO round went 114, 8, 2 and 0 in three rounds, and run r027's 115, 9, 1 and still 1 after
# the third, which stopped that run.
export ANTENNA_ROUNDS = 6

# fill, without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# extraction: capacitance of each corner against the kit's nominal rules, as the sign-off
# takes it (maximum RC at slow, minimum at fast)
export SPEF_CAP_SCALE = slow 1.12 fast 0.88
