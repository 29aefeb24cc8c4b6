s/^if {\$scan_case eq 0} {$/if {1} {/
