name,figure,value
citrine_srp,bench_assoc_cycles_per_reply,4.609
citrine_srp,cell_area_um2,725625
citrine_srp,core_area_um2,5.00135e+06
citrine_srp,die_area_um2,5.09964e+06
citrine_srp,excepted_endpoints,32966
citrine_srp,exceptions,18
citrine_srp,hold_slack_ns,0.02971
citrine_srp,max_delays_ns,40.416
citrine_srp,period_ns,12.5
citrine_srp,power_mw,150.513
citrine_srp,setup_slack_ns,0.191327
citrine_srp,synth_cells,58588
citrine_srp,timed_endpoints,83668
citrine_srp,wire_length_um,3.54663e+06
