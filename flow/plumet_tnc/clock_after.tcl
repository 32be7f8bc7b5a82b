proc pin_name {iterm} {
    return [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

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

# balance against the partitions
# The tree builder balances each partition's clock pin against the top's registers with the
# latency that the partition's view gives; the result is measured here for the report.
set_propagated_clock [all_clocks]
set ::clock_notes {}
set top_mean [mean_register_arrival]
lappend ::clock_notes [format "top registers' mean clk_dsp arrival %.3f ns slow, %.3f ns fast" \
    [dict get $top_mean slow] [dict get $top_mean fast]]
foreach index {0 1 2 3} {
    set pin_arrival [arrival_at u_branch$index/clk_dsp]
    lappend ::clock_notes [format "u_branch%d registers' mean clk_dsp arrival %.3f ns slow, %.3f ns fast" $index \
        [expr {[dict get $pin_arrival slow] * 1e9 + [branch_latency slow]}] \
        [expr {[dict get $pin_arrival fast] * 1e9 + [branch_latency fast]}]]
}
puts [join $::clock_notes \n]

# port nets into the partitions
# A net from a top port straight to a partition pin has no room beside the partition for a hold
# buffer, and its hold is the partition's own budget, so repair leaves it alone.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            $net setDoNotTouch 1
            break
        }
    }
}

# clone names
# The tree builder names a cloned clock gate and its net after the original's full path, slashes
# included, and the SPEF reader then takes the slashes for hierarchy and leaves that clock net
# without its wire. Such names lose their slashes here.
foreach inst [$block getInsts] {
    if {[string match clone* [$inst getName]] && [string first / [$inst getName]] >= 0} {
        $inst rename [string map {/ _} [$inst getName]]
    }
}
foreach net [$block getNets] {
    if {[string match clone* [$net getName]] && [string first / [$net getName]] >= 0} {
        $net rename [string map {/ _} [$net getName]]
    }
}
