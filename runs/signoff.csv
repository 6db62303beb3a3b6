name,figure,value
darlingtonia,bench_accepted_msps,400
darlingtonia,bench_eoa_latency_cycles,30
darlingtonia,bench_readout_cycles_per_bin,4
darlingtonia,bench_sustained_end_ns,273370
darlingtonia,bench_sustained_start_ns,89050
darlingtonia,bench_workload_end_ns,648902
darlingtonia,bench_workload_start_ns,89045
darlingtonia,cell_area_um2,735554
darlingtonia,core_area_um2,5.36318e+06
darlingtonia,die_area_um2,9.264e+06
darlingtonia,excepted_endpoints,14761
darlingtonia,exceptions,20
darlingtonia,hold_slack_ns,0.049664
darlingtonia,max_delays_ns,21.8
darlingtonia,multicycles,1
darlingtonia,period_ns,9.708
darlingtonia,power_mw,45.7981
darlingtonia,setup_slack_ns,0.063642
darlingtonia,synth_cells,34317
darlingtonia,timed_endpoints,26163
darlingtonia,wire_length_um,3.82488e+06
