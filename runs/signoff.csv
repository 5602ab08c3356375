name,figure,value
gre,bench_cycles_per_group,576
gre,cell_area_um2,12913.1
gre,core_area_um2,43259.6
gre,die_area_um2,45125.1
gre,excepted_endpoints,634
gre,exceptions,12
gre,hold_slack_ns,0.005585
gre,max_delays_ns,1.25
gre,period_ns,1.25
gre,power_mw,75.9756
gre,setup_slack_ns,0.024851
gre,synth_cells,93764
gre,timed_endpoints,42705
gre,wire_length_um,458042
gre_compact,bench_cycles_per_group,576
gre_compact,cell_area_um2,12737.1
gre_compact,core_area_um2,30576.5
gre_compact,die_area_um2,32147.9
gre_compact,excepted_endpoints,634
gre_compact,exceptions,12
gre_compact,hold_slack_ns,0.00962
gre_compact,max_delays_ns,1.25
gre_compact,period_ns,1.25
gre_compact,power_mw,76.0358
gre_compact,setup_slack_ns,0.03188
gre_compact,synth_cells,93764
gre_compact,timed_endpoints,42711
gre_compact,wire_length_um,460130
gre_respin,bench_cycles_per_group,576
gre_respin,cell_area_um2,12913.1
gre_respin,core_area_um2,43259.6
gre_respin,die_area_um2,45125.1
gre_respin,excepted_endpoints,634
gre_respin,exceptions,12
gre_respin,hold_slack_ns,0.005942
gre_respin,max_delays_ns,1.25
gre_respin,period_ns,1.25
gre_respin,power_mw,75.9771
gre_respin,setup_slack_ns,0.023582
gre_respin,synth_cells,94427
gre_respin,timed_endpoints,42711
gre_respin,wire_length_um,458777
