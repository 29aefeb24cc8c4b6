source flow/settings.tcl
set signal_layers met1-met5
