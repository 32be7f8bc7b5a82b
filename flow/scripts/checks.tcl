source flow/scripts/load.tcl
read_db $out/6_place.odb
read_libraries
set failures {}

# constraints that match nothing
# Every query of the SDC is watched: one that finds nothing is a constraint on nothing.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
read_constraints
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename checked_$query $query
}
foreach query $empty_queries {
    lappend failures "constraint matches nothing: $query"
}
estimate_parasitics -placement

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
    lappend failures "check_setup:\n$setup_report"
}
sta::redirect_string_begin
report_checks -unconstrained -path_delay max -group_path_count 10 -format end
set unconstrained [sta::redirect_string_end]
foreach line [split $unconstrained \n] {
    if {[regexp {\(unconstrained\)|unconstrained} $line]} {
        lappend failures "unconstrained path: [string trim $line]"
    }
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "[llength $failures] check(s) failed on $level"
}
puts "constraints, placement and grid of $level: clean"
