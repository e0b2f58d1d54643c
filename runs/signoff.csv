name,figure,value
mrx_tile,cell_area_um2,2366.67
mrx_tile,core_area_um2,3957.67
mrx_tile,die_area_um2,4236.45
mrx_tile,excepted_endpoints,0
mrx_tile,exceptions,2
mrx_tile,hold_slack_ns,-0.071775
mrx_tile,period_ns,0.937
mrx_tile,setup_slack_ns,-0.005974
mrx_tile,synth_cells,13653
mrx_tile,timed_endpoints,14358
mrx_tile,wire_length_um,156059
