name,figure,value
clb_tile,bench_cycles,4000
clb_tile,bench_workload_end_ns,4787.2
clb_tile,bench_workload_start_ns,83.202
clb_tile,cell_area_um2,3991.92
clb_tile,core_area_um2,6915.59
clb_tile,die_area_um2,7279.5
clb_tile,excepted_endpoints,0
clb_tile,exceptions,6
clb_tile,hold_slack_ns,0.004853
clb_tile,period_ns,1.176
clb_tile,power_mw,7.40664
clb_tile,setup_slack_ns,0.011226
clb_tile,synth_cells,25621
clb_tile,timed_endpoints,15406
clb_tile,wire_length_um,172197
