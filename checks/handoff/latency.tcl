set netlist $::env(HANDOFF_NETLIST)
set top_spef $::env(HANDOFF_TOP_SPEF)
set branch_spef $::env(HANDOFF_BRANCH_SPEF)
set corner $::env(HANDOFF_CORNER)
set result $::env(HANDOFF_RESULT)
set branches {u_branch0 u_branch1 u_branch2 u_branch3}
source checks/handoff/libraries.tcl

# the whole block with both levels' parasitics
read_corner_libraries $corner 0
if {![file readable $netlist]} {
    error "no netlist $netlist"
}
read_verilog $netlist
link_design plumet_tnc
foreach spef [list $top_spef $branch_spef] {
    if {![file readable $spef]} {
        error "no parasitics $spef"
    }
}
read_spef $top_spef
foreach branch $branches {
    read_spef -path $branch $branch_spef
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 unannotated drivers} $annotation]} {
    error "parasitics leave drivers unannotated: [string trim $annotation]"
}

# committed functional constraints, with the clock tree built
set ::clock_tree_built 1
source constraints/plumet_tnc.func.sdc

# clock arrival at every register, midway between early and late
# The clock_arrival procedures that the SDC sources measure them as sign-off does.
set arrival {}
dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
        dict set arrival [get_full_name [$pin instance]] [list $clock [expr {[lindex [dict values $corners] 0] * 1e9}]]
    }
}

# registers at each port group: where the paths from an input end, and where those to an output start
set groups {}
foreach index {0 1 2 3} {
    lappend groups rx$index input "rx${index}_data\[*\] rx${index}_valid"
    lappend groups cor$index output "cor${index}_data\[*\] cor${index}_valid"
    lappend groups aux$index input "aux${index}_data\[*\] aux${index}_valid"
}
lappend groups ring_in input "ring_in\[*\] ring_in_frame" ring_out output "ring_out\[*\] ring_out_frame"

set channel [open $result.part w]
foreach {group direction ports} $groups {
    if {$direction eq "input"} {
        set ends [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set pins [lmap end $ends { $end pin }]
    } else {
        set ends [find_timing_paths -to [get_ports $ports] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set pins [lmap end $ends { get_property $end startpoint }]
    }
    set instances [lsort -unique [lmap pin $pins { if {[$pin is_top_level_port]} continue; get_full_name [$pin instance] }]]
    set times {}
    set clocks {}
    foreach instance $instances {
        if {[dict exists $arrival $instance]} {
            lassign [dict get $arrival $instance] clock time
            lappend clocks $clock
            lappend times $time
        }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || ![llength $times]} {
        error "$group: registers on clocks '$clocks', [llength $times] of [llength $instances] cells with a clock arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "LATENCY %s %s %s %d %.4f %.4f %.4f" $corner $group $clocks [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
puts $channel END
close $channel
file rename -force $result.part $result
