# PERF_ITER of the workload's first track one cycle longer than the model gives
21s/^00000b19$/00000b1a/
