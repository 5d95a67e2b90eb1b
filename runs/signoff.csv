name,figure,value
esf,bench_counter_misses_max,10
esf,bench_refill_seg_cycles,130
esf,bench_seg_cycles,130
esf,bench_spill_seg_cycles,130
esf,bench_verify_cycles,8
esf,cell_area_um2,18730.6
esf,core_area_um2,55871.1
esf,die_area_um2,62293.5
esf,excepted_endpoints,206
esf,exceptions,8
esf,hold_slack_ns,0.005535
esf,max_delays_ns,10.9375
esf,period_ns,0.9375
esf,power_mw,123.669
esf,setup_slack_ns,0.010039
esf,synth_cells,110318
esf,timed_endpoints,84256
esf,wire_length_um,1.24873e+06
