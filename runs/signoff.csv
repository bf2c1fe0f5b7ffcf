name,figure,value
esno,bench_lane_msps,150.02
esno,cell_area_um2,2.57383e+06
esno,core_area_um2,4.69822e+06
esno,die_area_um2,4.798e+06
esno,excepted_endpoints,25422
esno,exceptions,16
esno,hold_slack_ns,0.049926
esno,max_delays_ns,46.666
esno,period_ns,6.666
esno,power_mw,179.735
esno,setup_slack_ns,0.307838
esno,synth_cells,141780
esno,timed_endpoints,107967
esno,wire_length_um,7.28225e+06
