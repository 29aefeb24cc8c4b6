set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl
source flow/clock_report.tcl
set stage $::env(RESET_STAGE)
load_stage $stage

# the stage's own extraction where it has one, else placement estimates
set estimated 0
foreach corner $corners {
    set spef $build/${stage}_$corner.spef
    if {[file exists $spef]} {
        read_spef -corner $corner $spef
    } else {
        puts "resets: $stage has no extraction at $corner, wires are estimated"
        set estimated 1
    }
}
if {$estimated} { estimate_parasitics -placement }
report_reset_tree $stage
