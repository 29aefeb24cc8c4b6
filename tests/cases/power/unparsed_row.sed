5s/\t1e-06\t/\t1e-O6\t/
