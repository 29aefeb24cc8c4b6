source flow/views_load.tcl

# The platform's technology LEF gives cuts no resistance, so each corner's
# own cut values from the kit are set before extraction, as sign-off does.
set file [open $build/tech/rc_[dict get $corner_rc $corner].tcl]
foreach command [split [read $file] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $command -> cut resistance]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$resistance * 1000.0}]
    }
}
close $file

extract_parasitics -ext_model_file \
    $kit/../libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre
write_spef $views/${top}_$corner.spef

# the run's own checks want clocks
read_spef $views/${top}_$corner.spef
read_sdc constraints/flow.sdc
