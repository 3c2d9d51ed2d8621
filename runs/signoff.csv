name,figure,value
firbank-filter-slow_1p08V_125C,bench_cycles,208627
firbank-filter-slow_1p08V_125C,cell_area_um2,354851
firbank-filter-slow_1p08V_125C,core_area_um2,1.17486e+06
firbank-filter-slow_1p08V_125C,die_area_um2,1.28682e+06
firbank-filter-slow_1p08V_125C,excepted_endpoints,4
firbank-filter-slow_1p08V_125C,exceptions,4
firbank-filter-slow_1p08V_125C,hold_slack_ns,0.031941
firbank-filter-slow_1p08V_125C,max_delays_ns,10.5
firbank-filter-slow_1p08V_125C,period_ns,10.5
firbank-filter-slow_1p08V_125C,power_mw,44.8111
firbank-filter-slow_1p08V_125C,setup_slack_ns,-2.34504
firbank-filter-slow_1p08V_125C,synth_cells,22948
firbank-filter-slow_1p08V_125C,timed_endpoints,5042
firbank-filter-slow_1p08V_125C,wire_length_um,1.3937e+06
firbank_r2-filter-slow_1p08V_125C,bench_cycles,208627
firbank_r2-filter-slow_1p08V_125C,cell_area_um2,373257
firbank_r2-filter-slow_1p08V_125C,core_area_um2,1.17486e+06
firbank_r2-filter-slow_1p08V_125C,die_area_um2,1.28682e+06
firbank_r2-filter-slow_1p08V_125C,excepted_endpoints,4
firbank_r2-filter-slow_1p08V_125C,exceptions,4
firbank_r2-filter-slow_1p08V_125C,hold_slack_ns,0.115642
firbank_r2-filter-slow_1p08V_125C,max_delays_ns,11.5
firbank_r2-filter-slow_1p08V_125C,period_ns,11.5
firbank_r2-filter-slow_1p08V_125C,power_mw,41.3628
firbank_r2-filter-slow_1p08V_125C,setup_slack_ns,0.246761
firbank_r2-filter-slow_1p08V_125C,synth_cells,22948
firbank_r2-filter-slow_1p08V_125C,timed_endpoints,5042
firbank_r2-filter-slow_1p08V_125C,wire_length_um,1.51615e+06
linkctl-func-slow_1p08V_125C,bench_cycles,20000
linkctl-func-slow_1p08V_125C,cell_area_um2,505363
linkctl-func-slow_1p08V_125C,core_area_um2,1.5844e+06
linkctl-func-slow_1p08V_125C,die_area_um2,1.75671e+06
linkctl-func-slow_1p08V_125C,excepted_endpoints,3134
linkctl-func-slow_1p08V_125C,exceptions,8
linkctl-func-slow_1p08V_125C,hold_slack_ns,0.041431
linkctl-func-slow_1p08V_125C,max_delays_ns,28
linkctl-func-slow_1p08V_125C,period_ns,6
linkctl-func-slow_1p08V_125C,power_mw,39.4801
linkctl-func-slow_1p08V_125C,setup_slack_ns,-1.80867
linkctl-func-slow_1p08V_125C,synth_cells,22590
linkctl-func-slow_1p08V_125C,timed_endpoints,13098
linkctl-func-slow_1p08V_125C,wire_length_um,2.07519e+06
linkctl_lite-func-slow_1p08V_125C,bench_cycles,20000
linkctl_lite-func-slow_1p08V_125C,cell_area_um2,217920
linkctl_lite-func-slow_1p08V_125C,core_area_um2,362880
linkctl_lite-func-slow_1p08V_125C,die_area_um2,426203
linkctl_lite-func-slow_1p08V_125C,excepted_endpoints,1370
linkctl_lite-func-slow_1p08V_125C,exceptions,8
linkctl_lite-func-slow_1p08V_125C,hold_slack_ns,0.040137
linkctl_lite-func-slow_1p08V_125C,max_delays_ns,14
linkctl_lite-func-slow_1p08V_125C,period_ns,6
linkctl_lite-func-slow_1p08V_125C,power_mw,27.8665
linkctl_lite-func-slow_1p08V_125C,setup_slack_ns,0.477563
linkctl_lite-func-slow_1p08V_125C,synth_cells,10116
linkctl_lite-func-slow_1p08V_125C,timed_endpoints,6340
linkctl_lite-func-slow_1p08V_125C,wire_length_um,389713
linkctl_mini-func-slow_1p08V_125C,bench_cycles,20000
linkctl_mini-func-slow_1p08V_125C,cell_area_um2,181767
linkctl_mini-func-slow_1p08V_125C,core_area_um2,338095
linkctl_mini-func-slow_1p08V_125C,die_area_um2,399313
linkctl_mini-func-slow_1p08V_125C,excepted_endpoints,1122
linkctl_mini-func-slow_1p08V_125C,exceptions,8
linkctl_mini-func-slow_1p08V_125C,hold_slack_ns,0.087568
linkctl_mini-func-slow_1p08V_125C,max_delays_ns,14
linkctl_mini-func-slow_1p08V_125C,period_ns,6
linkctl_mini-func-slow_1p08V_125C,power_mw,22.708
linkctl_mini-func-slow_1p08V_125C,setup_slack_ns,0.409039
linkctl_mini-func-slow_1p08V_125C,synth_cells,8635
linkctl_mini-func-slow_1p08V_125C,timed_endpoints,5324
linkctl_mini-func-slow_1p08V_125C,wire_length_um,314337
linkctl_r2_layout-func-slow_1p08V_125C,bench_cycles,20000
linkctl_r2_layout-func-slow_1p08V_125C,cell_area_um2,513081
linkctl_r2_layout-func-slow_1p08V_125C,core_area_um2,1.5844e+06
linkctl_r2_layout-func-slow_1p08V_125C,die_area_um2,1.75671e+06
linkctl_r2_layout-func-slow_1p08V_125C,excepted_endpoints,3134
linkctl_r2_layout-func-slow_1p08V_125C,exceptions,8
linkctl_r2_layout-func-slow_1p08V_125C,hold_slack_ns,-0.065474
linkctl_r2_layout-func-slow_1p08V_125C,max_delays_ns,28
linkctl_r2_layout-func-slow_1p08V_125C,period_ns,6
linkctl_r2_layout-func-slow_1p08V_125C,power_mw,39.4102
linkctl_r2_layout-func-slow_1p08V_125C,setup_slack_ns,-1.02462
linkctl_r2_layout-func-slow_1p08V_125C,synth_cells,23529
linkctl_r2_layout-func-slow_1p08V_125C,timed_endpoints,13098
linkctl_r2_layout-func-slow_1p08V_125C,wire_length_um,2.02335e+06
