name,figure,value
faenza_ocr,bench_cycles,48065
faenza_ocr,bench_set_interval_cycles,18
faenza_ocr,cell_area_um2,1.12427e+06
faenza_ocr,core_area_um2,3.64902e+06
faenza_ocr,die_area_um2,3.73334e+06
faenza_ocr,excepted_endpoints,5780
faenza_ocr,exceptions,19
faenza_ocr,hold_slack_ns,0.034423
faenza_ocr,max_delays_ns,5
faenza_ocr,multicycles,5
faenza_ocr,period_ns,7.142
faenza_ocr,power_mw,111.207
faenza_ocr,setup_slack_ns,0.271966
faenza_ocr,synth_cells,109431
faenza_ocr,timed_endpoints,35245
faenza_ocr,wire_length_um,3.24167e+06
faenza_ocr_eco2,bench_cycles,48065
faenza_ocr_eco2,bench_set_interval_cycles,18
faenza_ocr_eco2,cell_area_um2,1.1236e+06
faenza_ocr_eco2,core_area_um2,3.64902e+06
faenza_ocr_eco2,die_area_um2,3.73334e+06
faenza_ocr_eco2,excepted_endpoints,5768
faenza_ocr_eco2,exceptions,19
faenza_ocr_eco2,hold_slack_ns,0.032537
faenza_ocr_eco2,max_delays_ns,5
faenza_ocr_eco2,multicycles,5
faenza_ocr_eco2,period_ns,7.142
faenza_ocr_eco2,power_mw,111.344
faenza_ocr_eco2,setup_slack_ns,0.130039
faenza_ocr_eco2,synth_cells,108868
faenza_ocr_eco2,timed_endpoints,35200
faenza_ocr_eco2,wire_length_um,3.20561e+06
