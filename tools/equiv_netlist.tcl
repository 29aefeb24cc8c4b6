# A netlist for the equivalence check, from a database or from the
# synthesized Verilog: the scan outputs, which the RTL ties low, are taken
# off its ports.
if {[string match *.odb $::env(EQUIV_INPUT)]} {
    read_db $::env(EQUIV_INPUT)
} else {
    set kit $::env(PDK_ROOT)/sky130A/libs.ref
    source $::env(BUILD)/tech/tech.tcl
    read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
    read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
    foreach lef $tech_macro_kit_lefs { read_lef $lef }
    read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    foreach library $tech_macro_liberty { read_liberty $library }
    read_verilog $::env(EQUIV_INPUT)
    link_design $::env(SYNTH_TOP)
}
foreach name [lmap term [[ord::get_db_block] getBTerms] {$term getName}] {
    if {[string match {scan_out*} $name]} {
        odb::dbBTerm_destroy [[ord::get_db_block] findBTerm $name]
    }
}
write_verilog $::env(EQUIV_NETLIST)
