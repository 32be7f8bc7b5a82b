# The slow and fast clk_dsp arrival at a pin, midway between early and late.
proc arrival_at {name} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    return [dict get $arrivals clk_dsp]
}

# The clk_dsp latency inside the partition that its timing view gives for a corner, midway between
# the earliest and the latest register.
proc branch_latency {corner} {
    set view [open $::env(BRANCH_VIEWS)/tnc_branch_$corner.lib]
    set text [read $view]
    close $view
    set start [string first {pin("clk_dsp")} $text]
    set found {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
        if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.eE+-]+)"\)} $text match value]} {
            error "no ${kind}_clock_tree_path for clk_dsp in the $corner view"
        }
        lappend found $value
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

proc mean_register_arrival {} {
    set registers [::clock_arrival::latencies [::clock_arrival::macros]]
    set result {}
    foreach corner $::corners {
        set total 0.0
        set count 0
        dict for {pin arrivals} [dict get $registers clk_dsp] {
            set total [expr {$total + [dict get $arrivals $corner]}]
            incr count
        }
        dict set result $corner [expr {$total / $count * 1e9}]
    }
    return $result
}
