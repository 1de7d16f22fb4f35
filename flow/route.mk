# routing settings, read by flow/route.tcl

# global route: spare room kept per layer
export LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export GRT_ROUNDS = 20

# antennas
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_MARGIN = 30

# fill, without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# final ECO
export ECO_HOLD_MARGIN = 0.03
