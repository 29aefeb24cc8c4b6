set platform $::env(FLOW_HOME)/platforms/sky130hd
source $::env(BUILD)/tech/tech.tcl
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $tech_cell_lef
foreach lef $tech_macro_lefs { read_lef $lef }
read_def $::env(BUILD)/$::env(STAGE).def

# spare cells highlighted over the placed cells and macros
set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 0
        incr spares
    }
}
if {!$spares} {
    puts "picture: no spare cells"
    exit 1
}
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1600 $::env(PICTURE)
exit
