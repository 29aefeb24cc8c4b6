# the accumulator's pass end one cycle early
s/pass_done_q <= slot_q\[3\] \& product_last_q;/pass_done_q <= slot_q[2] \& product_last_q;/
