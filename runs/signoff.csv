name,figure,value
clb_fabric,bench_cycles,7406
clb_fabric,bench_frame_cycles,4
clb_fabric,bench_run_end_ns,8485.43
clb_fabric,bench_run_start_ns,4414.13
clb_fabric,bench_scrub_cycles,1732
clb_fabric,bench_switch_candidates,315
clb_fabric,cell_area_um2,6656.99
clb_fabric,core_area_um2,85763.1
clb_fabric,die_area_um2,87088.1
clb_fabric,excepted_endpoints,1260
clb_fabric,exceptions,16
clb_fabric,hold_slack_ns,-0.013897
clb_fabric,max_delays_ns,1.176
clb_fabric,period_ns,1.176
clb_fabric,power_mw,80.3928
clb_fabric,setup_slack_ns,-0.007933
clb_fabric,synth_cells,35879
clb_fabric,timed_endpoints,40118
clb_fabric,wire_length_um,925317
clb_tile,bench_cycles,4000
clb_tile,bench_workload_end_ns,4787.2
clb_tile,bench_workload_start_ns,83.202
clb_tile,cell_area_um2,3832.29
clb_tile,core_area_um2,6915.59
clb_tile,die_area_um2,7279.5
clb_tile,excepted_endpoints,0
clb_tile,exceptions,6
clb_tile,hold_slack_ns,0.005897
clb_tile,period_ns,1.176
clb_tile,power_mw,6.86405
clb_tile,setup_slack_ns,0.007442
clb_tile,synth_cells,25597
clb_tile,timed_endpoints,15406
clb_tile,wire_length_um,157828
