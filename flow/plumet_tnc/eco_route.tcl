# pins over their limits after the route
# A net that the ECO routes again can carry more wire than the finish stage's extraction gave it,
# and the router moves neighbouring nets too. After the leaf-buffer moves of the clock stage, one
# such net read 330.2 fF at slow against its register's 300 fF, though the repairs before the
# route had found it within its limit. A copy of the routed block is extracted, the driver of each
# pin over its capacitance or slew limit takes the next size of its own cell, and the nets that
# this touches are routed again, for up to two rounds.
set recheck_sized 0
set recheck_rounds 0
for {set round 1} {$round <= 2} {incr round} {
    # extraction of a copy, which keeps the router's patches here
    write_db $out/eco_recheck.odb
    exec env EXTRACT_DATABASE=$out/eco_recheck.odb EXTRACT_SPEF=$out/eco_recheck.spef \
        openroad -no_init -threads [ord::thread_count] -exit flow/$level/eco_extract.tcl >& $out/logs/eco_extract.log
    file delete $out/eco_recheck.odb
    read_corner_parasitics $out/eco_recheck.spef

    # drivers of the pins over their limits
    set drivers [dict create]
    foreach check {max_capacitance max_slew} {
        sta::redirect_string_begin
        report_check_types -$check -violators -digits 4
        set text [sta::redirect_string_end]
        if {$check eq "max_slew"} {
            set count [sta::max_slew_violation_count]
        } else {
            set count [sta::max_capacitance_violation_count]
        }
        set over [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $text]
        if {$count && ![llength $over]} {
            error "read no pin of $count $check violations:\n$text"
        }
        foreach {line pin_name} $over {
            set pin [get_pins -quiet $pin_name]
            if {![llength $pin]} {
                puts "recheck: $pin_name over its limit is a port"
                continue
            }
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {![llength $driver]} {
                puts "recheck: $pin_name over its limit has no driving cell"
                continue
            }
            dict set drivers [get_full_name [lindex $driver 0]] $line
        }
    }

    # next sizes
    set resizes {}
    dict for {pin_name line} $drivers {
        set inst [get_cells -of_objects [get_pins $pin_name]]
        set master [get_property $inst ref_name]
        set next [next_size $master]
        if {$next eq "" || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            puts "recheck: $pin_name ($master) cannot be sized: $line"
            continue
        }
        puts "recheck round $round: $pin_name $master to $next: $line"
        lappend resizes $inst $next
    }
    if {![llength $resizes]} {
        break
    }

    # resize, legalize and route again
    incr recheck_rounds
    global_route -start_incremental
    set before [net_states]
    set masters [cell_masters]
    foreach {inst next} $resizes {
        replace_cell $inst $next
        incr recheck_sized
    }
    legalize_changed $masters $legal_range
    incr touched [route_touched $before $route_arguments]
}
lappend ::eco_notes "drivers sized after the route: $recheck_sized in $recheck_rounds rounds"
