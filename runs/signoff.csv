name,figure,value
sukhothai-func,bench_nak_retx_link_cycles,6
sukhothai-func,bench_read64k_cycles,27517
sukhothai-func,bench_usb_ready_fall_cycles,1
sukhothai-func,cell_area_um2,1.26758e+06
sukhothai-func,core_area_um2,5.62322e+06
sukhothai-func,die_area_um2,5.72864e+06
sukhothai-func,excepted_endpoints,2152
sukhothai-func,exceptions,17
sukhothai-func,hold_slack_ns,0.031829
sukhothai-func,max_delays_ns,8
sukhothai-func,multicycles,3
sukhothai-func,period_ns,8
sukhothai-func,power_mw,72.4248
sukhothai-func,setup_slack_ns,0.018222
sukhothai-func,synth_cells,52349
sukhothai-func,timed_endpoints,112443
sukhothai-func,wire_length_um,5.276e+06
sukhothai-shift,bench_nak_retx_link_cycles,6
sukhothai-shift,bench_read64k_cycles,27517
sukhothai-shift,bench_usb_ready_fall_cycles,1
sukhothai-shift,cell_area_um2,1.26758e+06
sukhothai-shift,core_area_um2,5.62322e+06
sukhothai-shift,die_area_um2,5.72864e+06
sukhothai-shift,excepted_endpoints,2152
sukhothai-shift,exceptions,17
sukhothai-shift,hold_slack_ns,0.031829
sukhothai-shift,max_delays_ns,8
sukhothai-shift,multicycles,3
sukhothai-shift,period_ns,8
sukhothai-shift,power_mw,79.4624
sukhothai-shift,setup_slack_ns,0.018222
sukhothai-shift,synth_cells,52349
sukhothai-shift,timed_endpoints,112443
sukhothai-shift,wire_length_um,5.276e+06
