# layout picture for the documents: STAGE names the DEF, PICTURE the PNG
set platform $::env(FLOW_HOME)/platforms/sky130hd
source $::env(BUILD)/tech/tech.tcl
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $tech_cell_lef
foreach lef $tech_macro_lefs { read_lef $lef }
read_def $::env(BUILD)/$::env(STAGE).def

save_image -resolution 4.0 $::env(PICTURE)
