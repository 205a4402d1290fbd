name,figure,value
evb_port,cell_area_um2,306129
evb_port,core_area_um2,1.13504e+06
evb_port,die_area_um2,1.16775e+06
evb_port,hold_slack_ns,0.097886
evb_port,period_ns,8.316
evb_port,power_mw,10.6598
evb_port,setup_slack_ns,0.897406
evb_port,synth_cells,9323
evb_port,wire_length_um,1.07627e+06
mauke_evb,cell_area_um2,325681
mauke_evb,core_area_um2,6.70525e+06
mauke_evb,die_area_um2,1.10889e+07
mauke_evb,hold_slack_ns,0.081113
mauke_evb,period_ns,8.316
mauke_evb,power_mw,152.194
mauke_evb,setup_slack_ns,0.311021
mauke_evb,synth_cells,10521
mauke_evb,wire_length_um,2.73705e+06
