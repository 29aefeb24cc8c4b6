source flow/views_load.tcl
read_spef $views/${top}_$corner.spef

# The constraints are written as the timer resolved them, so that port
# delays name the register at the mean clock arrival of this layout and the
# sign-off's own SDC procedures are not needed to read them.
set mode $::env(VIEW_MODE)
set output $::env(VIEW_SDC)
read_sdc constraints/$mode.sdc
if {$::env(VIEW_DRIVERS) eq "keep"} {
    write_sdc $output
} else {
    # The timing models are written from constraints without input drivers,
    # since a driving cell's delay would be counted into every arc of the
    # model and again by the top's own driver.
    write_sdc $build/reports/views_${mode}_drivers.sdc
    set file [open $build/reports/views_${mode}_drivers.sdc]
    set lines [split [read $file] "\n"]
    close $file
    set file [open $output w]
    set dropped 0
    foreach line $lines {
        if {[string match "set_driving_cell *" $line]} {
            incr dropped
            continue
        }
        if {[string match "*driving_cell*" $line]} { fail "unparsed line in the written constraints: $line" }
        puts $file $line
    }
    close $file
    puts "views: $dropped input drivers left out of $output"
}
