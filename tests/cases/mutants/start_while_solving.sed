s/assign pass_end = busy_q \& ~solving_q \& ~finish_q/assign pass_end = busy_q \& ~finish_q/
