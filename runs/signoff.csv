name,figure,value
dpd,bench_capture_cycles,11773
dpd,bench_cordic_iterations,16
dpd,bench_cycles,37117
dpd,capture_cycles_at_16_iterations,11773
dpd,cell_area_um2,7428.03
dpd,core_area_um2,189422
dpd,die_area_um2,189473
dpd,excepted_endpoints,0
dpd,exceptions,2
dpd,hold_slack_ns,0.000785
dpd,period_ns,1
dpd,power_mw,265.816
dpd,setup_slack_ns,0.005954
dpd,synth_cells,45493
dpd,timed_endpoints,34326
dpd,wire_length_um,691055
tile,bench_capture_cycles,11773
tile,bench_cordic_iterations,16
tile,bench_cycles,37117
tile,cell_area_um2,6219.16
tile,core_area_um2,9993.72
tile,die_area_um2,10450.9
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.006516
tile,period_ns,1
tile,power_mw,22.25
tile,setup_slack_ns,0.028659
tile,synth_cells,40124
tile,timed_endpoints,31732
tile,wire_length_um,196057
