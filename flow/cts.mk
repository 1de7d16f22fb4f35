# clock tree and repair settings, read by flow/cts.tcl

# trees
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 300
export CTS_BUF_LIST = sg13g2_buf_8 sg13g2_buf_4
export CTS_ROOT_BUF = sg13g2_buf_16
# A leaf drives eight clock pins at most, within 100 um: buf_4 holds their slew, and the
# buf_8 that the builder chose took 1,393 x 23.6 um2 in run r014.
export CTS_LEAF_BUF = sg13g2_buf_4

# group trees delayed to each other, link to core under the scan clocks and group to group
# under the functional ones
export BALANCE_BUF = sg13g2_buf_8
export BALANCE_MAX_STAGES = 16

# repair
# Cells that the kit's flow keeps out of synthesis and repair: the clock gates, the hold
# keeper and the strong reset flop.
export REPAIR_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export HOLD_REPAIR_MARGIN = 0.08
export HOLD_BUFFER_PERCENT = 20

# Register clock pins farther than this from their tree cell get a buffer of their own.
export CLOCK_SPLIT_DISTANCE = 200
export CLOCK_SPLIT_BUF = sg13g2_buf_8
# A gated leaf moves from the middle of its pins toward its gate while its farthest pin stays
# this close, inside the split distance so that no pin is split off again.
export GATED_LEAF_REACH = 190

# A gate whose estimated load passes this (fF, leaf pins and half-perimeter wire at the
# platform's 0.145 fF/um for clock wires) drives its leaves through a buffer beside it.
export GATE_DRIVER_LOAD = 35
export GATE_DRIVER_BUF = sg13g2_buf_8
export CLOCK_WIRE_CAP = 0.145
# A gate's tap may come from any buffer of its group's tree this close to the gate.
export GATE_TAP_REACH = 400

# wire in um that a tree buffer must save to move to another buffer of its driver's level
export CLOCK_REHANG_GAIN = 200

# A net with clock pins drives its buffers beyond this distance in um through a repeater
# beside its driver.
export CLOCK_REPEAT_DISTANCE = 400
export CLOCK_REPEATER_BUF = sg13g2_buf_16
