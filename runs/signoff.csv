name,figure,value
hawfinch_csi,bench_report_cycles,3714
hawfinch_csi,cell_area_um2,18055.6
hawfinch_csi,core_area_um2,46884.4
hawfinch_csi,die_area_um2,49380.7
hawfinch_csi,excepted_endpoints,0
hawfinch_csi,exceptions,1
hawfinch_csi,hold_slack_ns,0.004825
hawfinch_csi,period_ns,0.941
hawfinch_csi,power_mw,84.2586
hawfinch_csi,setup_slack_ns,0.015154
hawfinch_csi,synth_cells,95212
hawfinch_csi,timed_endpoints,100035
hawfinch_csi,wire_length_um,1.66943e+06
