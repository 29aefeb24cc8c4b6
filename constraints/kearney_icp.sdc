# Shared by every mode. The mode file sets functional_core_period,
# core_period, fabric_period and scan_case (0, 1, or empty to leave scan_en
# and scan_mode free).

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk fabric_clk}]
}

# test mode
if {$scan_case ne ""} {
    # scan_mode selects core_rst_n around the reset synchronizer and scan_en
    # opens every clock gate, so both are constant within a mode
    set_case_analysis $scan_case [get_ports scan_en]
    set_case_analysis $scan_case [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# slew
# The cell library's default limit, held on every pin, input pins too. The
# SRAM address pins' own 0.04 ns is met by no cell at ss, so sign-off holds
# those pins to this limit instead and their slews are listed.
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so its own delays get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

source /opt/signoff/sdc.tcl

# depth stream, core_clk
set core_outside [at_mean_arrival core_clk]
set depth_inputs [get_ports {depth_valid depth_data[*] depth_flags[*] depth_sof depth_eol}]
set_input_delay {*}$core_outside -max 5.0 $depth_inputs
set_input_delay {*}$core_outside -min 0.0 $depth_inputs
set_output_delay {*}$core_outside -max 5.0 [get_ports depth_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports depth_ready]

# control port, interrupt and bus reset, fabric_clk
set fabric_outside [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]
                           fabric_rst_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq_pose_done}]
set_input_delay {*}$fabric_outside -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# scan ports
# A chain may start or end in either domain, so each scan port is timed
# against both clocks, at a fifth of the core period but at most 5 ns. The
# layout constraints name the period whose budget the ports carry as
# scan_port_period.
set scan_budget [expr {min(0.2 * $core_period, 5.0)}]
if {[info exists scan_port_period]} { set scan_budget [expr {min(0.2 * $scan_port_period, 5.0)}] }
set scan_controls [get_ports {scan_en scan_mode}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max $scan_budget $scan_controls
set_input_delay {*}$core_outside -min 0.0 $scan_controls
set_input_delay {*}$fabric_outside -add_delay -max $scan_budget $scan_controls
set_input_delay {*}$fabric_outside -add_delay -min 0.0 $scan_controls
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_input_delay {*}$fabric_outside -add_delay -max $scan_budget $scan_inputs
set_input_delay {*}$fabric_outside -add_delay -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
set_output_delay {*}$fabric_outside -add_delay -max $scan_budget $scan_outputs
set_output_delay {*}$fabric_outside -add_delay -min 0.0 $scan_outputs

# core reset
# core_rst_n is asserted asynchronously and released through the two-flop
# reset synchronizer, so only its propagation is bounded, to one functional
# core period in every mode
set crossing_bound $functional_core_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# crossings
# In the func mode core_clk and fabric_clk are asynchronous. Every crossing
# passes a two-flop synchronizer or a held request/acknowledge handshake, so
# each path is only bounded, to one functional core period, and has no hold
# relation. The layout bounds every crossing alike.
set crossing_bound $functional_core_period
if {$scan_case ne 1} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
}
if {$scan_case eq 0} {
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
    set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
}

# In shift one tester clock drives both clock ports, so a scan chain's
# crossings are synchronous paths and keep their hold checks: a lockup latch
# into the next flop's scan input, and a scan port against the other clock.
# Every other crossing ends at a pin that shift leaves unused, since scan_en
# selects each scan input and opens the clock gates and scan_mode holds the
# resets, so it keeps the functional bound and no hold relation. Before
# the flow swaps in the scan flops there is no chain to time.
if {$scan_case ne 0 && [llength [get_pins -quiet */SCD]]} {
    set clock_gates [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
    foreach {launch capture} {core_clk fabric_clk fabric_clk core_clk} {
        set unused {}
        foreach pin [concat [all_registers -clock $capture -data_pins] [all_registers -clock $capture -async_pins]] {
            if {[get_property $pin lib_pin_name] ne "SCD"} { lappend unused $pin }
        }
        foreach gate $clock_gates {
            set gate_clock [get_pins -of_objects $gate -filter "name == CLK"]
            if {[get_full_name [get_property $gate_clock clocks]] eq $capture} {
                lappend unused {*}[get_pins -of_objects $gate -filter "direction == input && name != CLK"]
            }
        }
        if {$scan_case eq 1} {
            set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $launch] -to $unused
        }
        set_false_path -hold -from [get_clocks $launch] -to $unused
    }
}

# A lockup latch opens on its clock's falling edge, half a shift period
# after the next flop's capture edge. On the layout's functional clocks the
# two edges can meet, so the layout holds the handoff one capture period
# earlier, still short of the half period that the shift mode times.
set lockups [get_cells -quiet scan_lockup_*]
if {$scan_case eq "" && [llength $lockups]} {
    set_multicycle_path -hold 1 -end -from $lockups
}
