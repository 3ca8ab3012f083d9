name,figure,value
faenza_ocr,bench_cycles,48065
faenza_ocr,bench_set_interval_cycles,18
faenza_ocr,cell_area_um2,1.16101e+06
faenza_ocr,core_area_um2,3.53889e+06
faenza_ocr,die_area_um2,3.63055e+06
faenza_ocr,excepted_endpoints,5630
faenza_ocr,exceptions,17
faenza_ocr,hold_slack_ns,-1.0307
faenza_ocr,max_delays_ns,5
faenza_ocr,period_ns,7.142
faenza_ocr,power_mw,120.587
faenza_ocr,setup_slack_ns,-0.912074
faenza_ocr,synth_cells,108630
faenza_ocr,timed_endpoints,35117
faenza_ocr,wire_length_um,6.37334e+06
