set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set result $::env(HANDOFF_RESULT)
source checks/handoff/libraries.tcl
source checks/handoff/database.tcl

# the layout as sign-off times it, one corner a session
read_corner_libraries $corner [expr {$level eq "plumet_tnc"}]
read_final_database $::env(HANDOFF_DATABASE) $level
read_parasitics $::env(HANDOFF_OUT)/${level}_$corner.spef
set ::clock_tree_built 1
source constraints/$level.$mode.sdc

# register nearest the mean clock arrival, and that mean
# The SDC's port budgets count from these registers, which the hand-off SDC names outright.
set channel [open $result.part w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "$clock has no reference register: $words"
    }
    puts $channel [format "REFERENCE %s %s %.4f" $clock [get_full_name [lindex $words $at+1]] [mean_clock_arrival $clock]]
}
puts $channel END
close $channel
file rename -force $result.part $result
