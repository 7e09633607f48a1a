group                       sinks levels  gates  slow min/max ns   fast min/max ns    spread  buffers by size
cfg_clk                        12      2      0    0.354 / 0.371     0.130 / 0.136     0.016  buf_8 3
cfg_clk shared gates           75      2      1    0.865 / 0.878     0.321 / 0.332     0.008  buf_8 18
core_clk                      288     10      0    1.874 / 2.026     0.720 / 0.783     0.152  buf_16 15, buf_8 52
core_clk shared gates         711      3      1    1.711 / 2.037     0.649 / 0.770     0.048  buf_8 133
lane 0                       1576      6      3    1.629 / 2.150     0.597 / 0.777     0.079  buf_16 1, buf_4 1, buf_8 294
lane 0 SRAMs                    2      1      2    1.485 / 1.511     0.544 / 0.555         -  
lane 1                       1576      5      3    1.755 / 2.111     0.668 / 0.780     0.205  buf_16 2, buf_8 292
lane 1 SRAMs                    2      1      2    1.426 / 1.466     0.568 / 0.575         -  
lane 2                       1576      6      3    1.839 / 2.312     0.681 / 0.835     0.159  buf_16 8, buf_4 1, buf_8 287
lane 2 SRAMs                    2      1      2    1.489 / 1.491     0.587 / 0.592         -  
lane 3                       1575      5      3    1.731 / 2.164     0.667 / 0.842     0.209  buf_16 8, buf_8 285
lane 3 SRAMs                    2      1      2    1.436 / 1.440     0.599 / 0.601         -  
branches 201, sinks 7397, worst skew inside a branch 0.209 ns at the slow corner (g_lane\[3\].u_lane.u_lane_gate.u_cell)
core_clk mean arrival at its registers: 1.951 ns slow, 0.734 ns fast, latest 2.312 ns slow
cfg_clk mean arrival at its registers: 0.802 ns slow, 0.299 ns fast, latest 0.878 ns slow
lane 0 SRAM clock lead over the lane's mean register: 0.424 to 0.450 ns slow, 0.153 to 0.163 ns fast
lane 1 SRAM clock lead over the lane's mean register: 0.352 to 0.530 ns slow, 0.155 to 0.162 ns fast
lane 2 SRAM clock lead over the lane's mean register: 0.523 to 0.525 ns slow, 0.160 to 0.166 ns fast
lane 3 SRAM clock lead over the lane's mean register: 0.412 to 0.617 ns slow, 0.143 to 0.145 ns fast
tree buffers: buf_16 34, buf_4 2, buf_8 1364

worst SRAM input slew at the slow corner
  g_lane\[0\].u_lane.u_bank_even.u_sram.u_macro        A_ADDR[6] 0.3087 ns, limit 0.5952 ns, margin +0.2865 ns
  g_lane\[0\].u_lane.u_bank_odd.u_sram.u_macro         A_ADDR[6] 0.3179 ns, limit 0.5952 ns, margin +0.2773 ns
  g_lane\[1\].u_lane.u_bank_even.u_sram.u_macro        A_ADDR[6] 0.2694 ns, limit 0.5952 ns, margin +0.3258 ns
  g_lane\[1\].u_lane.u_bank_odd.u_sram.u_macro         A_MEN     0.4610 ns, limit 0.5952 ns, margin +0.1342 ns
  g_lane\[2\].u_lane.u_bank_even.u_sram.u_macro        A_ADDR[6] 0.2993 ns, limit 0.5952 ns, margin +0.2959 ns
  g_lane\[2\].u_lane.u_bank_odd.u_sram.u_macro         A_ADDR[6] 0.2913 ns, limit 0.5952 ns, margin +0.3039 ns
  g_lane\[3\].u_lane.u_bank_even.u_sram.u_macro        A_DIN[15] 0.4111 ns, limit 0.5952 ns, margin +0.1841 ns
  g_lane\[3\].u_lane.u_bank_odd.u_sram.u_macro         A_MEN     0.3539 ns, limit 0.5952 ns, margin +0.2413 ns
