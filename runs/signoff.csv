name,figure,value
cps,bench_cycles,3259
cps,bench_line_rate_pct,100
cps,bench_park_queued_config_waited,69
cps,bench_parked_answered_first_port0,6
cps,bench_parked_answered_first_port1,6
cps,bench_read_behind_breaks_replied,24
cps,cell_area_um2,17860.6
cps,core_area_um2,52662.5
cps,die_area_um2,53719.9
cps,excepted_endpoints,0
cps,exceptions,2
cps,hold_slack_ns,0.007025
cps,period_ns,0.888
cps,power_mw,145.06
cps,setup_slack_ns,0.045697
cps,synth_cells,90243
cps,timed_endpoints,103786
cps,wire_length_um,1.07642e+06
cps_eco,bench_cycles,3331
cps_eco,bench_line_rate_pct,100
cps_eco,bench_park_queued_config_waited,69
cps_eco,bench_parked_answered_first_port0,6
cps_eco,bench_parked_answered_first_port1,6
cps_eco,bench_read_behind_breaks_replied,24
cps_eco,cell_area_um2,18035.2
cps_eco,core_area_um2,52662.5
cps_eco,die_area_um2,53719.9
cps_eco,excepted_endpoints,0
cps_eco,exceptions,2
cps_eco,hold_slack_ns,0.00932
cps_eco,period_ns,0.888
cps_eco,power_mw,144.766
cps_eco,setup_slack_ns,0.020255
cps_eco,synth_cells,91029
cps_eco,timed_endpoints,104074
cps_eco,wire_length_um,1.11785e+06
cps_fast,bench_cycles,3331
cps_fast,bench_line_rate_pct,100
cps_fast,bench_park_queued_config_waited,69
cps_fast,bench_parked_answered_first_port0,6
cps_fast,bench_parked_answered_first_port1,6
cps_fast,bench_read_behind_breaks_replied,24
cps_fast,cell_area_um2,19045
cps_fast,core_area_um2,52662.5
cps_fast,die_area_um2,53719.9
cps_fast,excepted_endpoints,0
cps_fast,exceptions,2
cps_fast,hold_slack_ns,0.012049
cps_fast,period_ns,0.8
cps_fast,power_mw,164.006
cps_fast,setup_slack_ns,0.014996
cps_fast,synth_cells,93969
cps_fast,timed_endpoints,104074
cps_fast,wire_length_um,1.199e+06
cps_meco,bench_cycles,3331
cps_meco,bench_line_rate_pct,100
cps_meco,bench_park_queued_config_waited,69
cps_meco,bench_parked_answered_first_port0,6
cps_meco,bench_parked_answered_first_port1,6
cps_meco,bench_read_behind_breaks_replied,24
cps_meco,cell_area_um2,19045
cps_meco,core_area_um2,52662.5
cps_meco,die_area_um2,53719.9
cps_meco,excepted_endpoints,0
cps_meco,exceptions,2
cps_meco,hold_slack_ns,0.012049
cps_meco,period_ns,0.8
cps_meco,power_mw,164.015
cps_meco,setup_slack_ns,0.015302
cps_meco,synth_cells,94221
cps_meco,timed_endpoints,104074
cps_meco,wire_length_um,1.20259e+06
