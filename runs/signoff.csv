name,figure,value
mvpbs,bench_cycles,6983
mvpbs,bench_cycles_per_acc,1024
mvpbs,cell_area_um2,1104.45
mvpbs,core_area_um2,113173
mvpbs,die_area_um2,114662
mvpbs,excepted_endpoints,26
mvpbs,exceptions,8
mvpbs,hold_slack_ns,0.002842
mvpbs,period_ns,1
mvpbs,power_mw,187.478
mvpbs,setup_slack_ns,0.002303
mvpbs,synth_cells,3200
mvpbs,timed_endpoints,13570
mvpbs,wire_length_um,388771
mvpbs-rev2,bench_cycles,6995
mvpbs-rev2,bench_cycles_per_acc,1024
mvpbs-rev2,cell_area_um2,1108.56
mvpbs-rev2,core_area_um2,113173
mvpbs-rev2,die_area_um2,114662
mvpbs-rev2,eco_cells,33
mvpbs-rev2,excepted_endpoints,26
mvpbs-rev2,exceptions,9
mvpbs-rev2,hold_slack_ns,0.003587
mvpbs-rev2,period_ns,1
mvpbs-rev2,power_mw,187.862
mvpbs-rev2,setup_slack_ns,0.013626
mvpbs-rev2,synth_cells,3178
mvpbs-rev2,timed_endpoints,12806
mvpbs-rev2,wire_length_um,389648
mvpbs_hub,bench_cycles,6983
mvpbs_hub,bench_cycles_per_acc,1024
mvpbs_hub,cell_area_um2,3012.59
mvpbs_hub,core_area_um2,7734.63
mvpbs_hub,die_area_um2,8640.69
mvpbs_hub,excepted_endpoints,0
mvpbs_hub,exceptions,4
mvpbs_hub,hold_slack_ns,0.008468
mvpbs_hub,period_ns,1
mvpbs_hub,power_mw,13.0178
mvpbs_hub,setup_slack_ns,-0.011843
mvpbs_hub,synth_cells,12463
mvpbs_hub,timed_endpoints,20470
mvpbs_hub,wire_length_um,303938
mvpbs_hub-rev2,bench_cycles,6995
mvpbs_hub-rev2,bench_cycles_per_acc,1024
mvpbs_hub-rev2,cell_area_um2,3012.59
mvpbs_hub-rev2,core_area_um2,7734.63
mvpbs_hub-rev2,die_area_um2,8640.69
mvpbs_hub-rev2,excepted_endpoints,0
mvpbs_hub-rev2,exceptions,4
mvpbs_hub-rev2,hold_slack_ns,0.008468
mvpbs_hub-rev2,period_ns,1
mvpbs_hub-rev2,power_mw,11.073
mvpbs_hub-rev2,setup_slack_ns,-0.011843
mvpbs_hub-rev2,synth_cells,12463
mvpbs_hub-rev2,timed_endpoints,20470
mvpbs_hub-rev2,wire_length_um,303938
mvpbs_lane,bench_cycles,6983
mvpbs_lane,bench_cycles_per_acc,1024
mvpbs_lane,cell_area_um2,4564.43
mvpbs_lane,core_area_um2,12737.1
mvpbs_lane,die_area_um2,13231.1
mvpbs_lane,excepted_endpoints,0
mvpbs_lane,exceptions,4
mvpbs_lane,hold_slack_ns,0.002002
mvpbs_lane,period_ns,1
mvpbs_lane,power_mw,41.1939
mvpbs_lane,setup_slack_ns,0.01347
mvpbs_lane,synth_cells,31675
mvpbs_lane,timed_endpoints,14998
mvpbs_lane,wire_length_um,203056
mvpbs_lane-rev2,bench_cycles,6995
mvpbs_lane-rev2,bench_cycles_per_acc,1024
mvpbs_lane-rev2,cell_area_um2,4547.24
mvpbs_lane-rev2,core_area_um2,12737.1
mvpbs_lane-rev2,die_area_um2,13231.1
mvpbs_lane-rev2,eco_cells,174
mvpbs_lane-rev2,excepted_endpoints,0
mvpbs_lane-rev2,exceptions,4
mvpbs_lane-rev2,hold_slack_ns,0.004394
mvpbs_lane-rev2,period_ns,1
mvpbs_lane-rev2,power_mw,40.8734
mvpbs_lane-rev2,setup_slack_ns,0.017001
mvpbs_lane-rev2,synth_cells,31762
mvpbs_lane-rev2,timed_endpoints,14450
mvpbs_lane-rev2,wire_length_um,200528
