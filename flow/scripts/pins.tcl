source flow/scripts/load.tcl
load_stage 2_floorplan.odb

# Ports stand on the edge in the order given, one track apart, on Metal2 and Metal4 in turn (Metal3
# and Metal5 on the west and east edges), so that neighbours on one layer are two tracks apart.
proc bits_of {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            lappend found [list $name $index]
        }
    }
    if {![llength $found]} {
        error "no port matches $pattern"
    }
    return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

proc place_row {patterns edge start pitch} {
    set die [[ord::get_db_block] getDieArea]
    set upright [expr {$edge in {north south}}]
    set fixed [dict get [list north [$die yMax] south [$die yMin] west [$die xMin] east [$die xMax]] $edge]
    set fixed [ord::dbu_to_microns $fixed]
    set layers [expr {$upright ? {Metal2 Metal4} : {Metal3 Metal5}}]
    set size [expr {$upright ? {0.24 1.0} : {1.0 0.24}}]
    set along $start
    set count 0
    foreach pattern $patterns {
        foreach name [bits_of $pattern] {
            set location [expr {$upright ? [list $along $fixed] : [list $fixed $along]}]
            place_pin -pin_name $name -layer [lindex $layers [expr {$count % 2}]] -location $location \
                -pin_size $size -force_to_die_boundary -placed_status
            set along [expr {$along + $pitch}]
            incr count
        }
    }
    return $along
}

proc row_length {patterns pitch} {
    set count 0
    foreach pattern $patterns {
        incr count [llength [bits_of $pattern]]
    }
    return [expr {$count * $pitch}]
}

source flow/$level/pins.tcl

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}
save_stage 3_pins.odb
