name,figure,value
bcp,bench_fft2048_cycles,5727
bcp,bench_lanes,2
bcp,bench_trellis_step_cycles,8
bcp,bench_unload512_cycles,1024
bcp,bench_unload64_cycles,128
bcp,bench_unload_bitrev256_cycles,128
bcp,cell_area_um2,10831.6
bcp,core_area_um2,35033.1
bcp,die_area_um2,36682.8
bcp,excepted_endpoints,1840
bcp,exceptions,15
bcp,fft2048_cycles_at_4_lanes,2863.5
bcp,hold_slack_ns,0.005838
bcp,max_delays_ns,8.5
bcp,period_ns,1
bcp,power_mw,75.0838
bcp,setup_slack_ns,0.011049
bcp,synth_cells,77245
bcp,timed_endpoints,46349
bcp,trellis_step_cycles_at_4_lanes,4
bcp,wire_length_um,629509
