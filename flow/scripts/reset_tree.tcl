# reset tree
# A synchronizer's output reaches thousands of reset pins across the level. Left to repair, the
# branch's first fanout buffer ended with 353 fF of wire over the whole partition, so the tree is
# built here by location: the loads are split in halves along the longer side until each group has
# 8 at most, the kit's fanout limit, and each group gets a buffer at its centre; the buffers are
# then grouped the same way, level by level, until the root drives 8 at most. The level names its
# synchronizer's cells in reset_synchronizer. The buffers are kept from global placement's repair,
# whose first step under timing-driven placement removed every one of them from the branch.
set block [ord::get_db_block]
set root ""
set root_loads 0
foreach inst [$block getInsts] {
    if {![string match $::reset_synchronizer [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > $root_loads} {
            set root $net
            set root_loads [llength [$net getITerms]]
        }
    }
}
if {$root eq "" || $root_loads < 1000} {
    error "no reset net with 1,000 loads or more found at $::reset_synchronizer"
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc split_groups {loads} {
    if {[llength $loads] <= 8} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    # halves in multiples of 8 where possible, so that few groups are left part-filled
    set half [expr {max(1, int(ceil([llength $sorted] / 16.0)) * 8)}]
    if {$half >= [llength $sorted]} {
        set half [expr {[llength $sorted] / 2}]
    }
    return [concat [split_groups [lrange $sorted 0 $half-1]] [split_groups [lrange $sorted $half end]]]
}

set driver_iterm ""
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver_iterm $iterm
    }
}
set loads {}
foreach iterm [$root getITerms] {
    if {$iterm ne $driver_iterm} {
        lappend loads [list $iterm {*}[pin_location $iterm]]
    }
}
puts "reset net [$root getName]: [llength $loads] loads"

set level 0
while {[llength $loads] > 8} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
    set next_loads {}
    set index 0
    foreach group [split_groups $loads] {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        set buffer [odb::dbInst_create $block $master reset_tree_${level}_$index]
        set net [odb::dbNet_create $block reset_net_${level}_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $root
        lappend next_loads [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "reset tree level $level: $index buffers of [$master getName]"
    set loads $next_loads
    incr level
}
foreach inst [$block getInsts] {
    if {[string match reset_tree_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "reset tree: $level levels below the root, which drives [llength $loads]"
