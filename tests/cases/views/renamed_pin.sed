s/^  PIN depth_sof$/  PIN depth_s0f/
s/^  END depth_sof$/  END depth_s0f/
