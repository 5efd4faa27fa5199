name,figure,value
pse_slice,bench_acks_per_ns,2.1008
pse_slice,bench_decisions_per_ns,2.1008
pse_slice,bench_hazard_decisions_per_ns,1.7941
pse_slice,bench_idle_latency_cycles,12
pse_slice,bench_merge_decisions_per_ns,2.1008
pse_slice,cell_area_um2,4132.51
pse_slice,core_area_um2,15099.7
pse_slice,die_area_um2,15862.3
pse_slice,excepted_endpoints,0
pse_slice,exceptions,2
pse_slice,hold_slack_ns,0.01167
pse_slice,period_ns,0.952
pse_slice,power_mw,135.346
pse_slice,setup_slack_ns,0.039868
pse_slice,synth_cells,20197
pse_slice,timed_endpoints,26382
pse_slice,wire_length_um,383747
pse_slice_1150,bench_acks_per_ns,2.3015
pse_slice_1150,bench_decisions_per_ns,2.3015
pse_slice_1150,bench_hazard_decisions_per_ns,1.9655
pse_slice_1150,bench_idle_latency_cycles,12
pse_slice_1150,bench_merge_decisions_per_ns,2.3015
pse_slice_1150,cell_area_um2,4220.69
pse_slice_1150,core_area_um2,15099.7
pse_slice_1150,die_area_um2,15862.3
pse_slice_1150,excepted_endpoints,0
pse_slice_1150,exceptions,2
pse_slice_1150,hold_slack_ns,0.010602
pse_slice_1150,period_ns,0.869
pse_slice_1150,power_mw,148.272
pse_slice_1150,setup_slack_ns,0.020062
pse_slice_1150,synth_cells,20544
pse_slice_1150,timed_endpoints,26466
pse_slice_1150,wire_length_um,408193
pse_slice_eco,bench_acks_per_ns,2.1008
pse_slice_eco,bench_decisions_per_ns,2.1008
pse_slice_eco,bench_hazard_decisions_per_ns,1.7941
pse_slice_eco,bench_idle_latency_cycles,12
pse_slice_eco,bench_merge_decisions_per_ns,2.1008
pse_slice_eco,cell_area_um2,4174.28
pse_slice_eco,core_area_um2,15099.7
pse_slice_eco,die_area_um2,15862.3
pse_slice_eco,excepted_endpoints,0
pse_slice_eco,exceptions,2
pse_slice_eco,hold_slack_ns,0.009214
pse_slice_eco,period_ns,0.952
pse_slice_eco,power_mw,135.448
pse_slice_eco,setup_slack_ns,0.022752
pse_slice_eco,synth_cells,20750
pse_slice_eco,timed_endpoints,26466
pse_slice_eco,wire_length_um,389856
pse_slice_gated,bench_acks_per_ns,2.1008
pse_slice_gated,bench_decisions_per_ns,2.1008
pse_slice_gated,bench_hazard_decisions_per_ns,1.7941
pse_slice_gated,bench_idle_latency_cycles,12
pse_slice_gated,bench_merge_decisions_per_ns,2.1008
pse_slice_gated,cell_area_um2,4208.36
pse_slice_gated,core_area_um2,15099.7
pse_slice_gated,die_area_um2,15862.3
pse_slice_gated,excepted_endpoints,0
pse_slice_gated,exceptions,2
pse_slice_gated,hold_slack_ns,0.010015
pse_slice_gated,period_ns,0.952
pse_slice_gated,power_mw,130.3
pse_slice_gated,setup_slack_ns,0.01877
pse_slice_gated,synth_cells,20726
pse_slice_gated,timed_endpoints,26562
pse_slice_gated,wire_length_um,395122
pse_slice_metal,bench_acks_per_ns,2.1008
pse_slice_metal,bench_decisions_per_ns,2.1008
pse_slice_metal,bench_hazard_decisions_per_ns,1.7941
pse_slice_metal,bench_idle_latency_cycles,12
pse_slice_metal,bench_merge_decisions_per_ns,2.1008
pse_slice_metal,cell_area_um2,4191.56
pse_slice_metal,core_area_um2,15099.7
pse_slice_metal,die_area_um2,15862.3
pse_slice_metal,excepted_endpoints,0
pse_slice_metal,exceptions,2
pse_slice_metal,hold_slack_ns,0.011544
pse_slice_metal,period_ns,0.952
pse_slice_metal,power_mw,135.427
pse_slice_metal,setup_slack_ns,0.040503
pse_slice_metal,synth_cells,20750
pse_slice_metal,timed_endpoints,26532
pse_slice_metal,wire_length_um,384165
pse_slice_metal_loss_flag,bench_acks_per_ns,2.1008
pse_slice_metal_loss_flag,bench_decisions_per_ns,2.1008
pse_slice_metal_loss_flag,bench_hazard_decisions_per_ns,1.7941
pse_slice_metal_loss_flag,bench_idle_latency_cycles,12
pse_slice_metal_loss_flag,bench_merge_decisions_per_ns,2.1008
pse_slice_metal_loss_flag,cell_area_um2,4191.56
pse_slice_metal_loss_flag,core_area_um2,15099.7
pse_slice_metal_loss_flag,die_area_um2,15862.3
pse_slice_metal_loss_flag,excepted_endpoints,0
pse_slice_metal_loss_flag,exceptions,2
pse_slice_metal_loss_flag,hold_slack_ns,0.011533
pse_slice_metal_loss_flag,period_ns,0.952
pse_slice_metal_loss_flag,power_mw,135.427
pse_slice_metal_loss_flag,setup_slack_ns,0.041345
pse_slice_metal_loss_flag,synth_cells,20315
pse_slice_metal_loss_flag,timed_endpoints,26532
pse_slice_metal_loss_flag,wire_length_um,384193
pse_slice_metal_tie_break,bench_acks_per_ns,2.1008
pse_slice_metal_tie_break,bench_decisions_per_ns,2.1008
pse_slice_metal_tie_break,bench_hazard_decisions_per_ns,1.7941
pse_slice_metal_tie_break,bench_idle_latency_cycles,12
pse_slice_metal_tie_break,bench_merge_decisions_per_ns,2.1008
pse_slice_metal_tie_break,cell_area_um2,4191.56
pse_slice_metal_tie_break,core_area_um2,15099.7
pse_slice_metal_tie_break,die_area_um2,15862.3
pse_slice_metal_tie_break,excepted_endpoints,0
pse_slice_metal_tie_break,exceptions,2
pse_slice_metal_tie_break,hold_slack_ns,0.011557
pse_slice_metal_tie_break,period_ns,0.952
pse_slice_metal_tie_break,power_mw,135.427
pse_slice_metal_tie_break,setup_slack_ns,0.04324
pse_slice_metal_tie_break,synth_cells,20765
pse_slice_metal_tie_break,timed_endpoints,26530
pse_slice_metal_tie_break,wire_length_um,383880
pse_slice_p8,bench_acks_per_ns,2.1008
pse_slice_p8,bench_decisions_per_ns,2.1008
pse_slice_p8,bench_hazard_decisions_per_ns,1.7794
pse_slice_p8,bench_idle_latency_cycles,12
pse_slice_p8,bench_merge_decisions_per_ns,2.1008
pse_slice_p8,cell_area_um2,3043.05
pse_slice_p8,core_area_um2,9606.47
pse_slice_p8,die_area_um2,10225.7
pse_slice_p8,excepted_endpoints,0
pse_slice_p8,exceptions,2
pse_slice_p8,hold_slack_ns,0.012291
pse_slice_p8,period_ns,0.952
pse_slice_p8,power_mw,74.3303
pse_slice_p8,setup_slack_ns,0.05108
pse_slice_p8,synth_cells,15154
pse_slice_p8,timed_endpoints,19546
pse_slice_p8,wire_length_um,209778
pse_slice_spare,bench_acks_per_ns,2.1008
pse_slice_spare,bench_decisions_per_ns,2.1008
pse_slice_spare,bench_hazard_decisions_per_ns,1.7941
pse_slice_spare,bench_idle_latency_cycles,12
pse_slice_spare,bench_merge_decisions_per_ns,2.1008
pse_slice_spare,cell_area_um2,4191.56
pse_slice_spare,core_area_um2,15099.7
pse_slice_spare,die_area_um2,15862.3
pse_slice_spare,excepted_endpoints,0
pse_slice_spare,exceptions,2
pse_slice_spare,hold_slack_ns,0.011557
pse_slice_spare,period_ns,0.952
pse_slice_spare,power_mw,135.426
pse_slice_spare,setup_slack_ns,0.043239
pse_slice_spare,synth_cells,20197
pse_slice_spare,timed_endpoints,26530
pse_slice_spare,wire_length_um,383859
pse_top,bench_acks_per_ns,2.1008
pse_top,bench_decisions_per_ns,2.1008
pse_top,bench_hazard_decisions_per_ns,1.7941
pse_top,bench_idle_latency_cycles,12
pse_top,bench_merge_decisions_per_ns,2.1008
pse_top,cell_area_um2,4712.47
pse_top,core_area_um2,13427.6
pse_top,die_area_um2,89042
pse_top,excepted_endpoints,0
pse_top,exceptions,2
pse_top,hold_slack_ns,0.013787
pse_top,period_ns,0.952
pse_top,power_mw,606.485
pse_top,setup_slack_ns,0.053273
pse_top,synth_cells,22251
pse_top,timed_endpoints,25584
pse_top,wire_length_um,338158
pse_top_1150,bench_acks_per_ns,2.3015
pse_top_1150,bench_decisions_per_ns,2.3015
pse_top_1150,bench_hazard_decisions_per_ns,1.9655
pse_top_1150,bench_idle_latency_cycles,12
pse_top_1150,bench_merge_decisions_per_ns,2.3015
pse_top_1150,cell_area_um2,4686.86
pse_top_1150,core_area_um2,13427.6
pse_top_1150,die_area_um2,89042
pse_top_1150,excepted_endpoints,0
pse_top_1150,exceptions,2
pse_top_1150,hold_slack_ns,0.011667
pse_top_1150,period_ns,0.869
pse_top_1150,power_mw,664.582
pse_top_1150,setup_slack_ns,0.042673
pse_top_1150,synth_cells,22934
pse_top_1150,timed_endpoints,25584
pse_top_1150,wire_length_um,329807
pse_top_eco,bench_acks_per_ns,2.1008
pse_top_eco,bench_decisions_per_ns,2.1008
pse_top_eco,bench_hazard_decisions_per_ns,1.7941
pse_top_eco,bench_idle_latency_cycles,12
pse_top_eco,bench_merge_decisions_per_ns,2.1008
pse_top_eco,cell_area_um2,4712.47
pse_top_eco,core_area_um2,13427.6
pse_top_eco,die_area_um2,89042
pse_top_eco,excepted_endpoints,0
pse_top_eco,exceptions,2
pse_top_eco,hold_slack_ns,0.013787
pse_top_eco,period_ns,0.952
pse_top_eco,power_mw,606.893
pse_top_eco,setup_slack_ns,0.053412
pse_top_eco,synth_cells,22251
pse_top_eco,timed_endpoints,25584
pse_top_eco,wire_length_um,338158
pse_top_gated,bench_acks_per_ns,2.1008
pse_top_gated,bench_decisions_per_ns,2.1008
pse_top_gated,bench_hazard_decisions_per_ns,1.7941
pse_top_gated,bench_idle_latency_cycles,12
pse_top_gated,bench_merge_decisions_per_ns,2.1008
pse_top_gated,cell_area_um2,4919.88
pse_top_gated,core_area_um2,13427.6
pse_top_gated,die_area_um2,89042
pse_top_gated,excepted_endpoints,0
pse_top_gated,exceptions,2
pse_top_gated,hold_slack_ns,0.013299
pse_top_gated,period_ns,0.952
pse_top_gated,power_mw,580.456
pse_top_gated,setup_slack_ns,0.05328
pse_top_gated,synth_cells,22673
pse_top_gated,timed_endpoints,25722
pse_top_gated,wire_length_um,338846
pse_top_metal,bench_acks_per_ns,2.1008
pse_top_metal,bench_decisions_per_ns,2.1008
pse_top_metal,bench_hazard_decisions_per_ns,1.7941
pse_top_metal,bench_idle_latency_cycles,12
pse_top_metal,bench_merge_decisions_per_ns,2.1008
pse_top_metal,cell_area_um2,4690.05
pse_top_metal,core_area_um2,13427.6
pse_top_metal,die_area_um2,89042
pse_top_metal,excepted_endpoints,0
pse_top_metal,exceptions,2
pse_top_metal,hold_slack_ns,0.013721
pse_top_metal,period_ns,0.952
pse_top_metal,power_mw,606.919
pse_top_metal,setup_slack_ns,0.067209
pse_top_metal,synth_cells,22251
pse_top_metal,timed_endpoints,25624
pse_top_metal,wire_length_um,339985
pse_top_metal_loss_flag,bench_acks_per_ns,2.1008
pse_top_metal_loss_flag,bench_decisions_per_ns,2.1008
pse_top_metal_loss_flag,bench_hazard_decisions_per_ns,1.7941
pse_top_metal_loss_flag,bench_idle_latency_cycles,12
pse_top_metal_loss_flag,bench_merge_decisions_per_ns,2.1008
pse_top_metal_loss_flag,cell_area_um2,4690.05
pse_top_metal_loss_flag,core_area_um2,13427.6
pse_top_metal_loss_flag,die_area_um2,89042
pse_top_metal_loss_flag,excepted_endpoints,0
pse_top_metal_loss_flag,exceptions,2
pse_top_metal_loss_flag,hold_slack_ns,0.013721
pse_top_metal_loss_flag,period_ns,0.952
pse_top_metal_loss_flag,power_mw,606.916
pse_top_metal_loss_flag,setup_slack_ns,0.067209
pse_top_metal_loss_flag,synth_cells,22251
pse_top_metal_loss_flag,timed_endpoints,25624
pse_top_metal_loss_flag,wire_length_um,339985
pse_top_metal_tie_break,bench_acks_per_ns,2.1008
pse_top_metal_tie_break,bench_decisions_per_ns,2.1008
pse_top_metal_tie_break,bench_hazard_decisions_per_ns,1.7941
pse_top_metal_tie_break,bench_idle_latency_cycles,12
pse_top_metal_tie_break,bench_merge_decisions_per_ns,2.1008
pse_top_metal_tie_break,cell_area_um2,4690.05
pse_top_metal_tie_break,core_area_um2,13427.6
pse_top_metal_tie_break,die_area_um2,89042
pse_top_metal_tie_break,excepted_endpoints,0
pse_top_metal_tie_break,exceptions,2
pse_top_metal_tie_break,hold_slack_ns,0.013721
pse_top_metal_tie_break,period_ns,0.952
pse_top_metal_tie_break,power_mw,606.916
pse_top_metal_tie_break,setup_slack_ns,0.067209
pse_top_metal_tie_break,synth_cells,22251
pse_top_metal_tie_break,timed_endpoints,25624
pse_top_metal_tie_break,wire_length_um,339985
pse_top_p8,bench_acks_per_ns,2.1008
pse_top_p8,bench_decisions_per_ns,2.1008
pse_top_p8,bench_hazard_decisions_per_ns,1.7794
pse_top_p8,bench_idle_latency_cycles,12
pse_top_p8,bench_merge_decisions_per_ns,2.1008
pse_top_p8,cell_area_um2,4662.44
pse_top_p8,core_area_um2,11038.8
pse_top_p8,die_area_um2,61941.7
pse_top_p8,excepted_endpoints,0
pse_top_p8,exceptions,2
pse_top_p8,hold_slack_ns,0.01306
pse_top_p8,period_ns,0.952
pse_top_p8,power_mw,362.139
pse_top_p8,setup_slack_ns,0.070058
pse_top_p8,synth_cells,21244
pse_top_p8,timed_endpoints,24336
pse_top_p8,wire_length_um,302415
pse_top_spare,bench_acks_per_ns,2.1008
pse_top_spare,bench_decisions_per_ns,2.1008
pse_top_spare,bench_hazard_decisions_per_ns,1.7941
pse_top_spare,bench_idle_latency_cycles,12
pse_top_spare,bench_merge_decisions_per_ns,2.1008
pse_top_spare,cell_area_um2,4690.05
pse_top_spare,core_area_um2,13427.6
pse_top_spare,die_area_um2,89042
pse_top_spare,excepted_endpoints,0
pse_top_spare,exceptions,2
pse_top_spare,hold_slack_ns,0.013721
pse_top_spare,period_ns,0.952
pse_top_spare,power_mw,606.913
pse_top_spare,setup_slack_ns,0.067209
pse_top_spare,synth_cells,22251
pse_top_spare,timed_endpoints,25624
pse_top_spare,wire_length_um,339985
