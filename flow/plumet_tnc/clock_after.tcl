source flow/$::level/clock_latency.tcl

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
