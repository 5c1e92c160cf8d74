name,figure,value
citrine_srp,bench_assoc_cycles_per_reply,4.609
citrine_srp,cell_area_um2,725812
citrine_srp,core_area_um2,5.00135e+06
citrine_srp,die_area_um2,5.09964e+06
citrine_srp,excepted_endpoints,32994
citrine_srp,exceptions,18
citrine_srp,hold_slack_ns,0.055297
citrine_srp,max_delays_ns,40.416
citrine_srp,period_ns,12.5
citrine_srp,power_mw,135.113
citrine_srp,setup_slack_ns,0.144865
citrine_srp,synth_cells,58432
citrine_srp,timed_endpoints,83703
citrine_srp,wire_length_um,3.5286e+06
