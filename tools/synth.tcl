set build $::env(BUILD)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
source flow/settings.tcl
source $build/tech/tech.tcl

set_thread_count $::env(SYNTH_THREADS)

# the macros' libraries come last, since the first sets the units
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach library $tech_macro_liberty { read_liberty $library }
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $tech_macro_kit_lefs { read_lef $lef }

# scan flops and lockup latches are placed by the scan step only
set barred {}
foreach file [list $build/tech/dont_use.txt $build/tech/scan_only.txt] {
    set channel [open $file]
    lappend barred {*}[split [string trim [read $channel]] \n]
    close $channel
}
set_dont_use $barred

# registers keep their names and polarity for the equivalence check and the
# scan step, and none is merged away
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# No clock gates are inferred. Each gate stands in the RTL behind the
# clock_gate wrapper with its test enable on scan_en, and inferred gating
# here gated 62 bits, left the solver's register file alone (late enables)
# and dropped 559 kept registers.
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

# Every module is kept for its name only: logic is optimised across the
# borders as in a flat run, and the cells are then grouped into the units,
# so that the flat netlist names each cell by its unit (u_solver._12_) and
# the floorplan can find a unit's cells by query.
set_keep_hierarchy -all -across

set options [list -top $::env(SYNTH_TOP)]
foreach folder $::env(SYNTH_INCLUDES) { lappend options -include $folder }
read_rtl {*}$options {*}$::env(SYNTH_FILES)
link_design

read_sdc -read_dir /opt/signoff constraints/flow.sdc
set_clock_uncertainty -setup [expr {0.4 + $synth_setup_margin}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.6 + $synth_setup_margin}] [get_clocks fabric_clk]

synthesize -effort medium -stages $build/1_synth_stages
report_results
report_cell_usage > $build/reports/1_synth_cells.rpt
report_checks -path_count 20 > $build/reports/1_synth_timing.rpt
write_register_record $build/1_synth_registers.tsv
write_netlist -flat -paths $build/1_synth.v
