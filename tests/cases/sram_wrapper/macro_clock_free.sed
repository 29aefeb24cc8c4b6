s/\.enable(cs)/.enable(1'b1)/
