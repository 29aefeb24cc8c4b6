# PERF_TRACK of the first track at ITER_LIMIT 31 one cycle longer than the model gives
22s/^0001580f$/00015810/
