name,figure,value
chondrite_ofe,bench_sustained_pixels_per_cycle,1
chondrite_ofe,cell_area_um2,10671.3
chondrite_ofe,core_area_um2,36028.2
chondrite_ofe,die_area_um2,37720.6
chondrite_ofe,excepted_endpoints,1194
chondrite_ofe,exceptions,15
chondrite_ofe,hold_slack_ns,0.009145
chondrite_ofe,max_delays_ns,1
chondrite_ofe,period_ns,1
chondrite_ofe,power_mw,86.7069
chondrite_ofe,setup_slack_ns,0.063881
chondrite_ofe,synth_cells,64309
chondrite_ofe,timed_endpoints,50681
chondrite_ofe,wire_length_um,432540
