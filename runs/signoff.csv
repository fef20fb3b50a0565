name,figure,value
exc_canceller,cell_area_um2,326164
exc_canceller,core_area_um2,481775
exc_canceller,die_area_um2,497109
exc_canceller,excepted_endpoints,0
exc_canceller,exceptions,4
exc_canceller,hold_slack_ns,0.097728
exc_canceller,period_ns,11.997
exc_canceller,power_mw,29.2348
exc_canceller,setup_slack_ns,0.103057
exc_canceller,synth_cells,20192
exc_canceller,timed_endpoints,22948
exc_canceller,wire_length_um,1.41209e+06
exc_core,bench_cycles,50829
exc_core,bench_rx_cycles_per_sample,56
exc_core,bench_tx_cycles_per_sample,56
exc_core,cell_area_um2,321777
exc_core,core_area_um2,8.45649e+06
exc_core,die_area_um2,8.52058e+06
exc_core,excepted_endpoints,952
exc_core,exceptions,25
exc_core,hold_slack_ns,0.031798
exc_core,max_delays_ns,117.997
exc_core,period_ns,11.997
exc_core,power_mw,104.424
exc_core,setup_slack_ns,1.37667
exc_core,synth_cells,20872
exc_core,timed_endpoints,25091
exc_core,wire_length_um,1.58269e+06
