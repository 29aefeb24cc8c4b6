set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl
load_stage 7_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# repair on extracted wires
# Estimates from the global routes came out up to 1.4 ns off the extracted
# slack, either way, so the last slew, setup and hold misses are repaired
# on the routed wires. Cells that the repair leaves alone are locked, so
# only new and resized cells move, and only the nets that it touches are
# routed again.
extract_corners $build/8_eco_routed
remove_fillers
set block [ord::get_db_block]
set unchanged {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set unchanged [$inst getName] [$inst getMaster] }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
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
set antennas [check_antennas -report_file $build/reports/8_eco_antennas.rpt]

# fill
filler_placement $tech_fill_cells
global_connect
check_placement -verbose

check_constraints
check_supplies
save_stage 8_eco
puts "eco: $antennas antenna violations"
