# settings of the release 1.1 ECO, read by flow/host_eco.tcl

# pins that get a diode beside them (the stricter antenna deck's finding on release 1.0)
export ECO_ANTENNA_PINS = u_slot0/u_buffer/response_status[0]$$_DFF_P_/D
