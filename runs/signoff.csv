name,figure,value
sfd_chan,bench_bist_from_ns,35707
sfd_chan,bench_bist_to_ns,74963
sfd_chan,bench_profile_cycles,2236
sfd_chan,bench_sweep_cycles,196725
sfd_chan,bench_sweep_from_ns,1.64956e+06
sfd_chan,bench_sweep_to_ns,1.81622e+06
sfd_chan,cell_area_um2,281335
sfd_chan,core_area_um2,1.19032e+06
sfd_chan,die_area_um2,1.20905e+06
sfd_chan,excepted_endpoints,808
sfd_chan,exceptions,8
sfd_chan,hold_slack_ns,0.031332
sfd_chan,max_delays_ns,48.333
sfd_chan,period_ns,8.333
sfd_chan,power_mw,95.2851
sfd_chan,setup_slack_ns,0.054408
sfd_chan,synth_cells,13932
sfd_chan,timed_endpoints,17622
sfd_chan,wire_length_um,1.14581e+06
sfd_top,bench_bist_from_ns,35707
sfd_top,bench_bist_to_ns,74963
sfd_top,bench_profile_cycles,2236
sfd_top,bench_sweep_cycles,196725
sfd_top,bench_sweep_from_ns,1.64956e+06
sfd_top,bench_sweep_to_ns,1.81622e+06
sfd_top,cell_area_um2,989017
sfd_top,core_area_um2,7.38934e+06
sfd_top,die_area_um2,7.43589e+06
sfd_top,excepted_endpoints,14986
sfd_top,exceptions,13
sfd_top,hold_slack_ns,0.017804
sfd_top,max_delays_ns,48.333
sfd_top,period_ns,8.333
sfd_top,power_mw,505.381
sfd_top,setup_slack_ns,0.411104
sfd_top,synth_cells,48456
sfd_top,timed_endpoints,73818
sfd_top,wire_length_um,3.58634e+06
