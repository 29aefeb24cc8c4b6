/u_voxel_index\.u_ram_1\.u_macro /,/);/ s/\.clk1([^)]*)/.clk1(\\u_bridge.reg_wdata_q[0] )/
