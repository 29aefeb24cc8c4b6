/u_voxel_index\.u_ram_1\.u_macro /,/);/ s/\.clk1([^)]*)/.clk1(depth_data[0])/
