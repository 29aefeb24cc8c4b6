# the track stops one iteration past ITER_LIMIT
s/assign at_limit = ({1'b0, iteration_q} + 6'd1) >= {1'b0, iter_limit};/assign at_limit = ({1'b0, iteration_q} + 6'd1) > {1'b0, iter_limit};/
