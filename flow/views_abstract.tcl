source flow/views_load.tcl
read_sdc constraints/flow.sdc

write_abstract_lef $views/kearney_icp.lef
