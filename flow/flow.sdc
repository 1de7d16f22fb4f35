# Sukhothai flow constraints: every mode at once, for placement and repair only
# Sign-off reads the mode SDCs in constraints/, which hold test_mode and scan_en by case analysis.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 8.000 [get_ports clk_core]
set_clock_uncertainty -setup 0.240 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

create_clock -name clk_link -period 12.820 [get_ports clk_link]
set_clock_uncertainty -setup 0.385 [get_clocks clk_link]
set_clock_uncertainty -hold 0.050 [get_clocks clk_link]

# Scan clocks at the minimum high time of 9 ns, as in the test-mode constraints
create_clock -name scan_clk0 -period 20.000 -waveform {0.0 9.0} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 20.000 -waveform {2.5 11.5} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 20.000 -waveform {5.0 14.0} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 20.000 -waveform {7.5 16.5} [get_ports scan_clk3]
set_clock_uncertainty -setup 0.600 [get_clocks scan_clk*]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk*]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test_mode is left free, so every clock_mux passes both of its clocks. Only one of them is
# ever on the mux output, so no path runs between a functional and a scan clock.
set functional_clocks [get_clocks {clk_core clk_link}]
set scan_clocks [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set_clock_groups -physically_exclusive -group $functional_clocks -group $scan_clocks

# The hop and lockup latches never borrow in any mode, since their data arrives while they
# are closed. With two clocks on one latch, OpenSTA hands the scan clock's arrival at D to
# the functional clock's path from Q as borrowed time, so borrowing is switched off here.
set_max_time_borrow 0.0 [all_registers -level_sensitive]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {usb_out_ready usb_out_stall usb_in_data[*] usb_in_keep[*] usb_in_last usb_in_valid usb_in_stall}]
set_load 0.010 [get_ports {uhs*_tx_data[*] uhs*_tx_k[*] reg_ack reg_rdata[*] scan_out[*]}]
set_max_fanout 8 [current_design]

# clk_core: USB bulk OUT and IN
set core [at_mean_arrival clk_core]
set usb_inputs [get_ports {usb_out_data[*] usb_out_keep[*] usb_out_last usb_out_valid usb_in_ready}]
set usb_outputs [get_ports {usb_out_ready usb_out_stall usb_in_data[*] usb_in_keep[*] usb_in_last usb_in_valid usb_in_stall}]
set_input_delay {*}$core -max 5.2 $usb_inputs
set_input_delay {*}$core -min 0.0 $usb_inputs
set_output_delay {*}$core -max 5.2 $usb_outputs
set_output_delay {*}$core -min 0.0 $usb_outputs

# clk_core: register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$core -max 4.0 $reg_inputs
set_input_delay {*}$core -min 0.0 $reg_inputs
set_output_delay {*}$core -max 4.0 $reg_outputs
set_output_delay {*}$core -min 0.0 $reg_outputs

# clk_core: P0 and P1 core-port reads
# Two-cycle read, as in functional mode. It is limited to clk_core captures, so that the
# scan clocks time these macros in a single cycle, as the test modes do.
set payload_buffers [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]
set payload_read_clocks [get_pins -of_objects $payload_buffers -filter "lib_pin_name == B_CLK"]
set_multicycle_path -setup 2 -from $payload_read_clocks -to [get_clocks clk_core]
set_multicycle_path -hold 1 -from $payload_read_clocks -to [get_clocks clk_core]

# clk_link: UHS-II PHY ports of slots 0 to 3
set link [at_mean_arrival clk_link]
set phy_inputs [get_ports {uhs*_rx_data[*] uhs*_rx_k[*] uhs*_rx_lock[*]}]
set phy_outputs [get_ports {uhs*_tx_data[*] uhs*_tx_k[*]}]
set_input_delay {*}$link -max 5.1 $phy_inputs
set_input_delay {*}$link -min 0.0 $phy_inputs
set_output_delay {*}$link -max 5.1 $phy_outputs
set_output_delay {*}$link -min 0.0 $phy_outputs

# clk_core and clk_link crossings
# Bounded by one core period with no hold check, as in functional mode.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# Scan chains, four per group
foreach group {0 1 2 3} {
  set group_clock [at_mean_arrival scan_clk$group]
  set chains [lmap chain {0 1 2 3} {expr {4 * $group + $chain}}]
  set chain_inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
  set chain_outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
  set_input_delay {*}$group_clock -max 8.0 $chain_inputs
  set_input_delay {*}$group_clock -min 0.0 $chain_inputs
  set_output_delay {*}$group_clock -max 8.0 $chain_outputs
  set_output_delay {*}$group_clock -min 0.0 $chain_outputs
}

# Test pins and every other port, driven and sampled by the tester
# These are the capture budgets, and test_mode gets one too, although it is static in each
# test mode. The functional 8 ns bounds on the resets and scan ports are left out: here a
# max delay would also count the tester's external delay, and a clk_core start on a reset
# would launch through every flop's clear arc into the hop latches. The tester's budget is
# the tighter one for groups 0 and 1, and the functional report checks the rest.
set last_group [at_mean_arrival scan_clk3]
set first_group [at_mean_arrival scan_clk0]
set test_inputs [get_ports {test_mode scan_en}]
set tester_inputs [get_ports {rst_core_n rst_link_n usb_out_data[*] usb_out_keep[*] usb_out_last usb_out_valid usb_in_ready
                              uhs*_rx_data[*] uhs*_rx_k[*] uhs*_rx_lock[*] reg_req reg_we reg_addr[*] reg_wdata[*]}]
set tester_outputs [get_ports {usb_out_ready usb_out_stall usb_in_data[*] usb_in_keep[*] usb_in_last usb_in_valid usb_in_stall
                               uhs*_tx_data[*] uhs*_tx_k[*] reg_ack reg_rdata[*]}]
set_input_delay {*}$last_group -max 8.0 $test_inputs
set_input_delay {*}$last_group -min 0.0 $test_inputs
set_input_delay {*}$last_group -max 8.0 -add_delay $tester_inputs
set_input_delay {*}$last_group -min 0.0 -add_delay $tester_inputs
set_output_delay {*}$first_group -max 8.0 -add_delay $tester_outputs
set_output_delay {*}$first_group -min 0.0 -add_delay $tester_outputs
