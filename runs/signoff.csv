name,figure,value
rake,bench_chip_cycles,96
rake,cell_area_um2,1.02943e+06
rake,core_area_um2,1.67045e+06
rake,die_area_um2,1.6927e+06
rake,excepted_endpoints,0
rake,exceptions,3
rake,hold_slack_ns,0.036728
rake,period_ns,8.477
rake,power_mw,126.306
rake,setup_slack_ns,0.028271
rake,synth_cells,36832
rake,timed_endpoints,52557
rake,wire_length_um,2.18583e+06
