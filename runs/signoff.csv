name,figure,value
gre,bench_cycles_per_group,576
gre,cell_area_um2,12824.8
gre,core_area_um2,43259.6
gre,die_area_um2,45125.1
gre,excepted_endpoints,634
gre,exceptions,12
gre,hold_slack_ns,0.008752
gre,max_delays_ns,1.25
gre,period_ns,1.25
gre,power_mw,75.8301
gre,setup_slack_ns,0.037065
gre,synth_cells,93160
gre,timed_endpoints,42693
gre,wire_length_um,452362
