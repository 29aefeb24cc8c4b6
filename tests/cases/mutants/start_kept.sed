s/m1_valid_q <= advance \&\& !solve_start;/m1_valid_q <= advance \&\& 1'b1;/
