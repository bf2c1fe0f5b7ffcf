name,figure,value
esno,bench_lane_msps,150.02
esno,cell_area_um2,2.5564e+06
esno,core_area_um2,4.46753e+06
esno,die_area_um2,4.56485e+06
esno,excepted_endpoints,944
esno,exceptions,15
esno,hold_slack_ns,0.100594
esno,max_delays_ns,46.666
esno,period_ns,6.666
esno,power_mw,173.073
esno,setup_slack_ns,0.43365
esno,synth_cells,133727
esno,timed_endpoints,89648
esno,wire_length_um,7.4511e+06
esno_eco,bench_lane_msps,150.02
esno_eco,cell_area_um2,2.53134e+06
esno_eco,core_area_um2,4.46753e+06
esno_eco,die_area_um2,4.56485e+06
esno_eco,excepted_endpoints,952
esno_eco,exceptions,15
esno_eco,hold_slack_ns,0.078614
esno_eco,max_delays_ns,46.666
esno_eco,period_ns,6.666
esno_eco,power_mw,170.146
esno_eco,setup_slack_ns,0.06087
esno_eco,synth_cells,135036
esno_eco,timed_endpoints,89327
esno_eco,wire_length_um,7.64227e+06
