s/iter_cycles_q > iter_max_q)/iter_cycles_q > {iter_max_q[15:5], 1'b0, iter_max_q[3:0]})/
