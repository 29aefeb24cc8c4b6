# Before the clock tree, clock nets are unbuffered and their pulse widths and
# slews mean nothing, so placement stages end on these checks alone. Scan
# inputs stay open from the flop swap to the stitch.
if {$::env(LAYOUT_STAGE) eq "2_floorplan"} {
    check_run {clocked}
} else {
    check_run {clocked timed}
}
