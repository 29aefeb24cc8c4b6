s/^core_rst_n\tinput\t-\t-\tasynchronous\t-\t0\t0\t0\t-$/core_rst_n\tinput\tcore_clk\trise\tsetup\trise\t2.46374\t0\t1\tu_control.s_prev_q[12]$_DFFE_PP0P_\/RESET_B/
