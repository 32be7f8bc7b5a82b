set sdc $::env(HANDOFF_SDC)
set netlist $::env(HANDOFF_NETLIST)
set top_spef $::env(HANDOFF_TOP_SPEF)
set branch_spef $::env(HANDOFF_BRANCH_SPEF)
set corner $::env(HANDOFF_CORNER)
set result $::env(HANDOFF_RESULT)
set branches {u_branch0 u_branch1 u_branch2 u_branch3}
source checks/handoff/libraries.tcl

foreach path [list $sdc $netlist $top_spef $branch_spef] {
    if {![file readable $path]} {
        error "no file $path"
    }
}

# the whole block, as a receiver links it
read_corner_libraries $corner 0
read_verilog $netlist
link_design plumet_tnc
foreach branch $branches {
    set inside [llength [get_cells -quiet $branch/*]]
    if {[get_property [get_cells $branch] ref_name] ne "tnc_branch" || $inside < 100} {
        error "$branch is not a linked tnc_branch ($inside cells inside)"
    }
}

# parasitics of the top, then of each partition
# The top's file goes first, so that each partition port net joins the top net that drives it.
sta::redirect_string_begin
read_spef $top_spef
foreach branch $branches {
    read_spef -path $branch $branch_spef
}
set spef_report [sta::redirect_string_end]

# constraints, every query watched
# A query that finds nothing is a constraint on nothing, whether or not the timer warns of it. The
# timer's warning reads the calling command as a list, so the wrapper calls through a plain list.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [linsert $args 0 checked_QUERY]]
        if {![llength $found]} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
set ::timing_corner $corner
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set sdc_report [sta::redirect_string_end]
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename checked_$query $query
}

set failures {}
if {$failed} {
    lappend failures "read_sdc stopped: $message"
}
foreach query $empty_queries {
    lappend failures "matches nothing: $query"
}
foreach {source text} [list parasitics $spef_report constraints $sdc_report] {
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            lappend failures "$source: $line"
        }
    }
}

# every clock propagated and every driver annotated
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        lappend failures "clock [get_name $clock] is not propagated"
    }
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 unannotated drivers} $annotation]} {
    lappend failures "parasitics: [string trim $annotation]"
}

set channel [open $result.part w]
puts $channel "SDC [file tail $sdc] at $corner on [file tail $netlist] with [file tail $top_spef] and [file tail $branch_spef]"
puts $channel "  [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
foreach failure $failures {
    puts $channel "FAIL $failure"
}
if {![llength $failures]} {
    puts $channel PASS
}
close $channel
file rename -force $result.part $result
puts [exec cat $result]
if {[llength $failures]} {
    exit 1
}
