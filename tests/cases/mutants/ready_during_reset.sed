s/ready_q <= 1'b0;/ready_q <= 1'b1;/
