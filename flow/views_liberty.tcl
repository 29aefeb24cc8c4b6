source flow/views_load.tcl
read_spef $views/${top}_$corner.spef
read_sdc $views/${top}_layout.sdc

# The block keeps its own maximum delay on these ports. Written into the
# model, it would become a setup arc that credits the release with the clock
# tree's insertion delay.
set_false_path -from [get_ports $asynchronous_ports]

set library $views/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $library

# the model read back by the timer
read_liberty $library
puts "views: $library read back, [llength [get_lib_pins ${top}_$corner/$top/*]] pins"
