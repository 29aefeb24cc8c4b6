set "::so::activity(core_clk)" {1.6e+08 0.5}
set "::so::activity(u_point_buffer.u_ram_xy.u_macro.clk0)" {1.6e+08 0.5}
set "::so::activity(u_point_buffer.u_ram_xy.u_macro.clk1)" {1.6e+08 0.5}
set "::so::activity(u_point_buffer.u_ram_xy.u_macro.csb0)" {2e+07 0.875}
set "::so::activity(u_search.g_lane\[0\].u_bank.u_macro.clk0)" {1.6e+08 0.5}
set "::so::activity(u_search.g_lane\[0\].u_bank.u_macro.csb0)" {2e+07 0.5}
set "::so::activity(u_solver.state_q\[0\]\$_DFF_PN0_.CLK)" {1.6e+08 0.5}
