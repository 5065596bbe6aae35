name,figure,value
chondrite_ofe,bench_sustained_pixels_per_cycle,1
chondrite_ofe,cell_area_um2,10665.4
chondrite_ofe,core_area_um2,36006.4
chondrite_ofe,die_area_um2,37720.7
chondrite_ofe,excepted_endpoints,1194
chondrite_ofe,exceptions,15
chondrite_ofe,hold_slack_ns,0.007844
chondrite_ofe,max_delays_ns,1
chondrite_ofe,period_ns,1
chondrite_ofe,power_mw,86.3869
chondrite_ofe,setup_slack_ns,0.054414
chondrite_ofe,synth_cells,64309
chondrite_ofe,timed_endpoints,50657
chondrite_ofe,wire_length_um,432675
chondrite_ofe_p4,bench_sustained_pixels_per_cycle,1
chondrite_ofe_p4,cell_area_um2,13461.1
chondrite_ofe_p4,core_area_um2,49517
chondrite_ofe_p4,die_area_um2,51544.2
chondrite_ofe_p4,excepted_endpoints,1226
chondrite_ofe_p4,exceptions,15
chondrite_ofe_p4,hold_slack_ns,0.007844
chondrite_ofe_p4,max_delays_ns,1
chondrite_ofe_p4,period_ns,1
chondrite_ofe_p4,power_mw,119.579
chondrite_ofe_p4,setup_slack_ns,0.029336
chondrite_ofe_p4,synth_cells,80343
chondrite_ofe_p4,timed_endpoints,62599
chondrite_ofe_p4,wire_length_um,570231
