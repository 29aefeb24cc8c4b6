set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl
source flow/clock_report.tcl
load_stage 8_eco

# metal holes
# The router can close a net's own wire round a hole smaller than the PDK's
# minimum hole area (m3.7 on release 2.2), which its own check passes. Each
# hole that scripts/metal_holes.py found is filled with its net's metal.
source $build/8_eco_holes.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach patch $metal_hole_patches {
    lassign $patch name layer_name x1 y1 x2 y2
    set net [$block findNet $name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL"} { fail "metal holes: no net $name or layer $layer_name" }
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] DRCFILL
}
puts "metal holes: [llength $metal_hole_patches] filled"

# The database and DEF are written ahead of extraction, which drops the
# router's patches from the wires it reads.
save_stage 9_final

extract_corners $build/9_final

report_stage_timing 9_final
report_clocks 9_final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
    > $build/reports/9_final_electrical.rpt
set macros [macro_cells]
report_checks -path_delay max -from $macros -group_path_count 8 -endpoint_path_count 1 -digits 3 \
    -fields {slew cap fanout} > $build/reports/9_final_sram.rpt
report_design_area
