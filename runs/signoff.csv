name,figure,value
cps,bench_cycles,3237
cps,bench_line_rate_pct,100
cps,cell_area_um2,16452.7
cps,core_area_um2,52662.5
cps,die_area_um2,53719.9
cps,hold_slack_ns,0.004146
cps,period_ns,0.888
cps,power_mw,143.647
cps,setup_slack_ns,0.056589
cps,synth_cells,79636
cps,wire_length_um,992446
