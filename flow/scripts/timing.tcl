source flow/scripts/load.tcl
load_stage 6_place.odb
estimate_parasitics -placement
set report $out/reports/timing.txt
set block [ord::get_db_block]

# The unit of a pin is the first level of its instance name; ports and cells of the level's own module have none.
proc unit_of {pin} {
    if {[$pin is_top_level_port]} {
        return "(port)"
    }
    set name [get_full_name [$pin instance]]
    set parts [split $name /]
    if {[llength $parts] > 1} {
        return [lindex $parts 0]
    }
    # a hardened partition is a unit of its own
    return [expr {[string match sg13g2_* [get_property [$pin instance] ref_name]] ? "($::level)" : $name}]
}

set channel [open $report w]
puts $channel "$level at global placement, corner slow_1p08V_125C, setup"
puts $channel [format "wns %.3f ns, tns %.3f ns" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $channel [format "hold at fast: worst %.3f ns" [sta::worst_slack -min -corner fast]]

# worst paths, one for each endpoint
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
set by_unit [dict create]
puts $channel "\n[format {%-9s %-6s %-28s %-28s %s} slack depth {start unit} {end unit} {start -> end}]"
set listed 0
foreach path_end $paths {
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set depth 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            incr depth
        }
    }
    set key "[unit_of $start] -> [unit_of $end]"
    if {![dict exists $by_unit $key]} {
        dict set by_unit $key [list $slack 0]
    }
    if {$slack < 0} {
        dict set by_unit $key [list [lindex [dict get $by_unit $key] 0] [expr {[lindex [dict get $by_unit $key] 1] + 1}]]
    }
    if {$listed < 40} {
        puts $channel [format "%-9.3f %-6d %-28s %-28s %s -> %s" $slack $depth [unit_of $start] [unit_of $end] \
            [get_full_name $start] [get_full_name $end]]
        incr listed
    }
}
puts $channel "\n[format {%-60s %9s %s} {start unit -> end unit} {worst} {failing endpoints (of the 400 worst)}]"
foreach key [dict keys $by_unit] {
    lassign [dict get $by_unit $key] worst failing
    puts $channel [format "%-60s %9.3f %d" $key $worst $failing]
}
close $channel

report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3 > $out/reports/timing_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $out/reports/timing_paths.txt
puts [exec cat $report]
