name,figure,value
kawarau_mc,bench_cycles,202706
kawarau_mc,bench_engines,1
kawarau_mc,bench_kpixel_cycles,5726
kawarau_mc,bench_mbist_cycles,20487
kawarau_mc,bench_opposed_kpixel_cycles,6361
kawarau_mc,bench_steady_from_ns,26584
kawarau_mc,bench_steady_to_ns,70560
kawarau_mc,cell_area_um2,28935.7
kawarau_mc,core_area_um2,161643
kawarau_mc,die_area_um2,163400
kawarau_mc,engine_cycles_per_kpixel,5726
kawarau_mc,excepted_endpoints,0
kawarau_mc,exceptions,7
kawarau_mc,hold_slack_ns,-0.076255
kawarau_mc,period_ns,1
kawarau_mc,power_mw,212.079
kawarau_mc,setup_slack_ns,-0.093402
kawarau_mc,synth_cells,193553
kawarau_mc,timed_endpoints,181842
kawarau_mc,wire_length_um,2.1956e+06
