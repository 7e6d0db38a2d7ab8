name,figure,value
pse,bench_solve_cycles,35136
pse,cell_area_um2,7348.74
pse,core_area_um2,272297
pse,die_area_um2,274764
pse,excepted_endpoints,340
pse,exceptions,20
pse,hold_slack_ns,0.006405
pse,max_delays_ns,14.937
pse,period_ns,0.937
pse,power_mw,733.619
pse,setup_slack_ns,0.005244
pse,synth_cells,30754
pse,timed_endpoints,36659
pse,wire_length_um,1.39681e+06
pse_eco,bench_solve_cycles,35136
pse_eco,cell_area_um2,7380.18
pse_eco,core_area_um2,272297
pse_eco,die_area_um2,274764
pse_eco,excepted_endpoints,340
pse_eco,exceptions,20
pse_eco,frozen_unmoved_share,0.999372
pse_eco,hold_slack_ns,0.008386
pse_eco,max_delays_ns,14.937
pse_eco,period_ns,0.937
pse_eco,power_mw,736.087
pse_eco,setup_slack_ns,0.004437
pse_eco,synth_cells,30754
pse_eco,timed_endpoints,36659
pse_eco,wire_length_um,1.39684e+06
pse_partition,bench_solve_cycles,35136
pse_partition,cell_area_um2,4721.37
pse_partition,core_area_um2,24349
pse_partition,die_area_um2,24688.7
pse_partition,excepted_endpoints,12
pse_partition,exceptions,8
pse_partition,hold_slack_ns,0.00875
pse_partition,max_delays_ns,10.937
pse_partition,period_ns,0.937
pse_partition,power_mw,88.0027
pse_partition,setup_slack_ns,0.001057
pse_partition,synth_cells,28698
pse_partition,timed_endpoints,15912
pse_partition,wire_length_um,315913
pse_partition_eco,bench_solve_cycles,35136
pse_partition_eco,cell_area_um2,4724.39
pse_partition_eco,core_area_um2,24349
pse_partition_eco,die_area_um2,24688.7
pse_partition_eco,excepted_endpoints,12
pse_partition_eco,exceptions,8
pse_partition_eco,frozen_unmoved_share,0.999543
pse_partition_eco,hold_slack_ns,0.014542
pse_partition_eco,max_delays_ns,10.937
pse_partition_eco,period_ns,0.937
pse_partition_eco,power_mw,88.1941
pse_partition_eco,setup_slack_ns,0.004119
pse_partition_eco,synth_cells,28698
pse_partition_eco,timed_endpoints,15912
pse_partition_eco,wire_length_um,315959
