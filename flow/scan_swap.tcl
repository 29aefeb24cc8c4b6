# scan flops
# Each flop is rebuilt as its scan twin under the same name, with SCE on
# scan_en. SCD stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { fail "scan_en has no net" }
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $tech_scan_pairs $plain]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $tech_scan_pairs $plain]] $name]
    foreach {pin net} $nets {
        set iterm [$twin findITerm $pin]
        if {$iterm eq "NULL"} { fail "scan twin of $plain has no pin $pin" }
        $iterm connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    if {$dont_touch} { $twin setDoNotTouch 1 }
    incr swapped
}
if {!$swapped} { fail "no flop was swapped for a scan flop" }
global_connect
puts "scan: $swapped flops swapped"
