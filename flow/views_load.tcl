set build $::env(BUILD)
set top $::env(DESIGN_TOP)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $build/views
source $build/tech/tech.tcl
source flow/checks.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
file mkdir $views $build/reports

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $tech_cell_lef
foreach lef $tech_macro_lefs { read_lef $lef }

# one corner a session
# A timing model written with several corners loaded can carry the slow
# corner's clock to output into the fast view, so each session defines its
# own corner alone. The macros have a typical view only, which every corner
# reads.
set corner $::env(VIEW_CORNER)
set corner_libraries [dict create \
    ss [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib {*}$tech_macro_liberty] \
    tt [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib {*}$tech_macro_liberty] \
    ff [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib {*}$tech_macro_liberty]]
set corner_rc {ss max tt nom ff min}
if {![dict exists $corner_libraries $corner]} { fail "no corner $corner, only [dict keys $corner_libraries]" }
define_corners $corner
foreach library [dict get $corner_libraries $corner] { read_liberty $library }

set clock_tree_built 1
read_db $build/9_final.odb

# asynchronous ports
# These are asserted asynchronously and released through a reset
# synchronizer, and the shift mode holds them high, so they have no timing
# relation to the top's clocks. The models carry no arc for them.
set asynchronous_ports {core_rst_n}
