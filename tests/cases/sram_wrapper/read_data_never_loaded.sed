s/\.enable(read_q)/.enable(1'b0)/
