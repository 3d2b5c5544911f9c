name,figure,value
rake,bench_chip_cycles,96
rake,cell_area_um2,1.12277e+06
rake,core_area_um2,1.67045e+06
rake,die_area_um2,1.6927e+06
rake,excepted_endpoints,0
rake,exceptions,3
rake,hold_slack_ns,0.053917
rake,period_ns,8.477
rake,power_mw,134.076
rake,setup_slack_ns,0.435671
rake,synth_cells,42257
rake,timed_endpoints,56097
rake,wire_length_um,2.40757e+06
yser_fld,bench_chip_cycles,96
yser_fld,cell_area_um2,613171
yser_fld,core_area_um2,6.90654e+06
yser_fld,die_area_um2,1.09465e+07
yser_fld,excepted_endpoints,2036
yser_fld,exceptions,22
yser_fld,hold_slack_ns,0.069961
yser_fld,max_delays_ns,41
yser_fld,multicycles,3
yser_fld,period_ns,8.477
yser_fld,power_mw,180.908
yser_fld,setup_slack_ns,0.200774
yser_fld,synth_cells,26376
yser_fld,timed_endpoints,28854
yser_fld,wire_length_um,2.43663e+06
yser_fld_eco,bench_chip_cycles,96
yser_fld_eco,cell_area_um2,659141
yser_fld_eco,core_area_um2,6.90654e+06
yser_fld_eco,die_area_um2,1.09465e+07
yser_fld_eco,excepted_endpoints,2036
yser_fld_eco,exceptions,22
yser_fld_eco,hold_slack_ns,0.052181
yser_fld_eco,max_delays_ns,41
yser_fld_eco,multicycles,3
yser_fld_eco,period_ns,8.477
yser_fld_eco,power_mw,184.075
yser_fld_eco,setup_slack_ns,0.170997
yser_fld_eco,synth_cells,26415
yser_fld_eco,timed_endpoints,28861
yser_fld_eco,wire_length_um,4.55575e+06
