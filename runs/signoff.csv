name,figure,value
spu_slice,bench_cycles_per_observation,20.05
spu_slice,bench_multipliers,2
spu_slice,cell_area_um2,8381.98
spu_slice,core_area_um2,34801.6
spu_slice,die_area_um2,36432.7
spu_slice,excepted_endpoints,148
spu_slice,exceptions,6
spu_slice,hold_slack_ns,0.002706
spu_slice,max_delays_ns,11.0667
spu_slice,period_ns,1.06667
spu_slice,power_mw,77.1762
spu_slice,setup_slack_ns,0.032244
spu_slice,synth_cells,46945
spu_slice,timed_endpoints,43108
spu_slice,wire_length_um,555398
spu_top,bench_cycles_per_observation,20.05
spu_top,bench_multipliers,2
spu_top,cell_area_um2,8378.31
spu_top,core_area_um2,363973
spu_top,die_area_um2,369525
spu_top,excepted_endpoints,88
spu_top,exceptions,10
spu_top,hold_slack_ns,0.008217
spu_top,max_delays_ns,11.0667
spu_top,observation_multiplier_cycles,40.1
spu_top,period_ns,1.06667
spu_top,power_mw,641.575
spu_top,setup_slack_ns,0.00429
spu_top,synth_cells,38143
spu_top,timed_endpoints,32726
spu_top,wire_length_um,1.13959e+06
