set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl
source flow/clock_report.tcl
set stage $::env(CLOCK_STAGE)
load_stage $stage

# the stage's own extraction where it has one, else estimated wires
foreach corner $corners {
    set spef $build/${stage}_$corner.spef
    if {[file exists $spef]} {
        read_spef -corner $corner $spef
    } else {
        puts "clocks: $stage has no extraction at $corner, wires are estimated"
    }
}
report_clocks $stage
