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
linkctl-func-slow_1p08V_125C,cell_area_um2,507176
linkctl-func-slow_1p08V_125C,core_area_um2,1.5844e+06
linkctl-func-slow_1p08V_125C,die_area_um2,1.75671e+06
linkctl-func-slow_1p08V_125C,excepted_endpoints,3130
linkctl-func-slow_1p08V_125C,exceptions,8
linkctl-func-slow_1p08V_125C,hold_slack_ns,-0.016554
linkctl-func-slow_1p08V_125C,max_delays_ns,28
linkctl-func-slow_1p08V_125C,period_ns,6
linkctl-func-slow_1p08V_125C,power_mw,39.8399
linkctl-func-slow_1p08V_125C,setup_slack_ns,-0.960917
linkctl-func-slow_1p08V_125C,synth_cells,22870
linkctl-func-slow_1p08V_125C,timed_endpoints,13128
linkctl-func-slow_1p08V_125C,wire_length_um,2.02606e+06
linkctl_lite-func-slow_1p08V_125C,bench_cycles,20000
linkctl_lite-func-slow_1p08V_125C,cell_area_um2,219551
linkctl_lite-func-slow_1p08V_125C,core_area_um2,362880
linkctl_lite-func-slow_1p08V_125C,die_area_um2,426203
linkctl_lite-func-slow_1p08V_125C,excepted_endpoints,1370
linkctl_lite-func-slow_1p08V_125C,exceptions,8
linkctl_lite-func-slow_1p08V_125C,hold_slack_ns,0.058186
linkctl_lite-func-slow_1p08V_125C,max_delays_ns,14
linkctl_lite-func-slow_1p08V_125C,period_ns,6
linkctl_lite-func-slow_1p08V_125C,power_mw,28.2399
linkctl_lite-func-slow_1p08V_125C,setup_slack_ns,0.357576
linkctl_lite-func-slow_1p08V_125C,synth_cells,10177
linkctl_lite-func-slow_1p08V_125C,timed_endpoints,6372
linkctl_lite-func-slow_1p08V_125C,wire_length_um,394356
linkctl_mini-func-slow_1p08V_125C,bench_cycles,20000
linkctl_mini-func-slow_1p08V_125C,cell_area_um2,182766
linkctl_mini-func-slow_1p08V_125C,core_area_um2,338095
linkctl_mini-func-slow_1p08V_125C,die_area_um2,399313
linkctl_mini-func-slow_1p08V_125C,excepted_endpoints,1122
linkctl_mini-func-slow_1p08V_125C,exceptions,8
linkctl_mini-func-slow_1p08V_125C,hold_slack_ns,0.05984
linkctl_mini-func-slow_1p08V_125C,max_delays_ns,14
linkctl_mini-func-slow_1p08V_125C,period_ns,6
linkctl_mini-func-slow_1p08V_125C,power_mw,22.9015
linkctl_mini-func-slow_1p08V_125C,setup_slack_ns,0.170656
linkctl_mini-func-slow_1p08V_125C,synth_cells,8667
linkctl_mini-func-slow_1p08V_125C,timed_endpoints,5340
linkctl_mini-func-slow_1p08V_125C,wire_length_um,319282
linkctl_r2_layout-func-slow_1p08V_125C,bench_cycles,20000
linkctl_r2_layout-func-slow_1p08V_125C,cell_area_um2,508952
linkctl_r2_layout-func-slow_1p08V_125C,core_area_um2,1.5844e+06
linkctl_r2_layout-func-slow_1p08V_125C,die_area_um2,1.75671e+06
linkctl_r2_layout-func-slow_1p08V_125C,excepted_endpoints,3130
linkctl_r2_layout-func-slow_1p08V_125C,exceptions,8
linkctl_r2_layout-func-slow_1p08V_125C,hold_slack_ns,0.012425
linkctl_r2_layout-func-slow_1p08V_125C,max_delays_ns,28
linkctl_r2_layout-func-slow_1p08V_125C,period_ns,6
linkctl_r2_layout-func-slow_1p08V_125C,power_mw,39.5928
linkctl_r2_layout-func-slow_1p08V_125C,setup_slack_ns,-0.958721
linkctl_r2_layout-func-slow_1p08V_125C,synth_cells,23597
linkctl_r2_layout-func-slow_1p08V_125C,timed_endpoints,13128
linkctl_r2_layout-func-slow_1p08V_125C,wire_length_um,2.01914e+06
