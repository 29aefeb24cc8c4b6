set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl
load_stage 7_route $eco_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# read data register
# Sign-off's extraction reads the long nets into the register read data about
# 0.25 ns slower than this stage's own (build R5: +0.201 ns at sign-off where
# the stage read +0.443 ns), and no other endpoint under 0.5 ns differs by
# more than 0.18 ns. Its paths are repaired with that much more in hand.
set read_data_margin 0.25
set read_data_clocks [get_pins -hierarchical {u_bridge.rdata_q*/CLK}]
if {[llength $read_data_clocks] != 32} { fail "eco: [llength $read_data_clocks] read data clock pins, 32 expected" }
# the core clock's own setup uncertainty is the specification's 0.4 ns
set_clock_uncertainty -setup [expr {0.4 + $read_data_margin}] $read_data_clocks

# repair on extracted wires
# Each round repairs slew, setup and hold on the extracted routed wires.
# Cells that it leaves alone are locked, so only new and resized cells
# move, and only the nets that it touches are routed again.
set round 0
foreach margin $eco_setup_margins {
    incr round
    extract_corners $build/8_eco_round$round
    remove_fillers
    set unchanged {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set unchanged [$inst getName] [$inst getMaster] }
    }
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $margin
    repair_hold $eco_hold_margin
    write_setup_slacks $build/reports/8_eco_round${round}_slack.tsv
    set locked {}
    dict for {name master} $unchanged {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getMaster] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $build/reports/8_eco_drc.rpt -verbose 1

    # fill
    filler_placement $tech_fill_cells
    global_connect
    check_placement -verbose
}
set antennas [check_antennas -report_file $build/reports/8_eco_antennas.rpt]

check_constraints
check_supplies
save_stage 8_eco
puts "eco: $round rounds, $antennas antenna violations"
