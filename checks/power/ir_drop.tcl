set level $::env(POWER_LEVEL)
set database $::env(POWER_DATABASE)
set top_database $::env(POWER_TOP_DATABASE)
set result $::env(POWER_RESULT)
set activity_file $::env(IR_ACTIVITY_FILE)
set parasitics $::env(IR_PARASITICS)
set nets {VDD VSS}
set branches {u_branch0 u_branch1 u_branch2 u_branch3}

foreach path [list $database $top_database $activity_file $parasitics] {
    if {![file readable $path]} {
        error "no file $path"
    }
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getName] ne $level} {
    error "$database holds [$block getName], not $level"
}

# typical corner, as sign-off takes it for power
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cells $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $cells
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
regexp {_(\d+)p(\d+)V_} [file tail $cells] -> whole fraction
set volts [expr {double("$whole.$fraction")}]

# extracted wires at the typical corner
# Sign-off extracts after making every escaped slash in the flat names plain, and its SPEF divides
# paths with '|'. The names here are made plain alike, and the timer takes the file's divider while
# it reads the file, since it splits the names it looks up at its own.
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\/" $name] >= 0} {
        $object rename [string map [list "\\/" /] $name]
    }
}
if {![regexp -line {^\*DIVIDER (\S)} [exec head -n 20 $parasitics] -> divider]} {
    error "$parasitics has no DIVIDER line in its header"
}
sta::set_path_divider $divider
read_spef $parasitics
sta::set_path_divider /
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 unannotated drivers} $annotation]} {
    error "$parasitics leaves drivers unannotated: [string trim $annotation]"
}

# port loads and drivers of the constraints, without their clocks
# A clock defined here would give its network the ideal toggle rate in place of the workload's,
# which counts the gated and stopped cycles. Sign-off's power check defines no clock either.
source constraints/environment.sdc

# switching activity of the bench's sustained workload
# The sign-off run's power check simulates the workload on the final netlist and writes each pin's
# toggle rate and duty as a Tcl file, which sets them when sourced. Pins that it does not name would
# keep the timer's default activity, so the check fails when fewer than 95% of them are named. The
# file keeps its table in the namespace ::so, which must exist first.
namespace eval ::so {}
source $activity_file
set pins 0
set annotated 0
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr annotated
        }
    }
}
if {!$pins} {
    error "no pin of a cell with Liberty in $database"
}
set coverage [expr {100.0 * $annotated / $pins}]
if {$coverage < 95} {
    error [format "%s names %d of %d pins (%.1f%%), fewer than 95%%" $activity_file $annotated $pins $coverage]
}
sta::redirect_string_begin
report_power
set text [sta::redirect_string_end]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "unreadable power report: $text"
}
set watts $total

# At the top each partition draws the power that its own run estimated.
if {$level eq "plumet_tnc"} {
    set branch_result $::env(IR_BRANCH_RESULT)
    if {![file readable $branch_result] || ![regexp -line {^POWER tnc_branch (\S+)} [exec cat $branch_result] -> branch_watts]} {
        error "no power of tnc_branch in $branch_result"
    }
    foreach branch $branches {
        set_pdnsim_inst_power -inst $branch -power $branch_watts
        set watts [expr {$watts + $branch_watts}]
    }
}

# layer resistances of the kit's technology LEF
# The flow's set_layer_rc values are for signal wires and stay out of the grid.
set lef [open $platform/lef/sg13g2_tech.lef]
set text [read $lef]
close $lef
foreach {- name body} [regexp -all -inline -line -- {^LAYER (\S+)\n((?:.*\n)*?)END \1} $text] {
    if {[regexp -line {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)\s*;} $body -> ohms]} {
        [$tech findLayer $name] setResistance $ohms
    }
}

foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER {
            set_pdnsim_net_voltage -net [$net getName] -voltage $volts
        }
        GROUND {
            set_pdnsim_net_voltage -net [$net getName] -voltage 0
        }
    }
}

# vias of a net, as {x y bottom top}
proc vias {block net} {
    set found {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        }
    }
    return $found
}

proc pin_shapes {block net layer} {
    set shapes {}
    foreach port [[$block findNet $net] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $shapes
}

# feed points of each net: {layer x1 y1 x2 y2}
# The top's supply pins are its TopMetal2 straps. TopMetal2 is the kit's top layer, so the chip's grid
# can join them only at their ends, and each strap is fed at its outermost via at either end.
# A partition is fed where the top's TopMetal2 straps cross its TopMetal1 pins.
proc top_feeds {block net} {
    set feeds {}
    set landing [lmap via [vias $block $net] { if {[lindex $via 3] ne "TopMetal2"} continue; set via }]
    foreach strap [pin_shapes $block $net TopMetal2] {
        if {$::env(IR_TOP_FEED) eq "pins"} {
            lappend feeds [list TopMetal2 {*}$strap]
            continue
        }
        lassign $strap left low right high
        set on [lmap via $landing {
            lassign $via x y
            if {$x < $left || $x > $right || $y < $low || $y > $high} continue
            set via
        }]
        if {![llength $on]} {
            error "$net strap at y [expr {$low / 1000.0}] um has no via"
        }
        set on [lsort -integer -index 0 $on]
        foreach via [list [lindex $on 0] [lindex $on end]] {
            set x [lindex $via 0]
            lappend feeds [list TopMetal2 [expr {max($left, $x - ($high - $low) / 2)}] $low [expr {min($right, $x + ($high - $low) / 2)}] $high]
        }
    }
    return [lsort -unique $feeds]
}

proc branch_feeds {block net top_database} {
    set top_db [odb::dbDatabase_create]
    odb::read_db $top_db $top_database
    set top [[$top_db getChip] getBlock]
    set crossings {}
    foreach via [vias $top $net] {
        lassign $via x y bottom upper
        if {$bottom ne "TopMetal1" || $upper ne "TopMetal2"} {
            continue
        }
        foreach branch $::branches {
            set inst [$top findInst $branch]
            if {$inst eq "NULL"} {
                error "$top_database has no $branch"
            }
            if {[$inst getOrient] ne "R0"} {
                error "$branch is [$inst getOrient]; feed points are mapped for R0 alone"
            }
            set box [$inst getBBox]
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                lassign [$inst getLocation] origin_x origin_y
                dict lappend crossings $branch [list [expr {$x - $origin_x}] [expr {$y - $origin_y}]]
            }
        }
    }
    set patterns [lsort -unique [lmap branch $::branches {
        if {![dict exists $crossings $branch]} {
            error "no TopMetal2 strap of the top feeds $net of $branch"
        }
        lsort -unique [dict get $crossings $branch]
    }]]
    if {[llength $patterns] != 1} {
        error "the four partitions are fed at different points of $net"
    }
    odb::dbDatabase_destroy $top_db

    set pins [pin_shapes $block $net TopMetal1]
    set feeds {}
    foreach point [lindex $patterns 0] {
        lassign $point x y
        set strap [lsearch -inline -exact -index 0 [lmap pin $pins {
            lassign $pin left low right high
            list [expr {$x >= $left && $x <= $right && $y >= $low && $y <= $high}] $left $low $right $high
        }] 1]
        if {$strap eq ""} {
            error "the top feeds $net at ($x, $y) of the partition, where it has no TopMetal1 pin"
        }
        lassign $strap - left low right high
        set half [expr {($right - $left) / 2}]
        lappend feeds [list TopMetal1 $left [expr {$y - $half}] $right [expr {$y + $half}]]
    }
    return $feeds
}

# The solver feeds a net over all of its pins, so the pins become plain wires and the feed points the pin.
proc pins_to_wires {block net} {
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach port [[$block findNet $net] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
}

proc feed {block tech net feeds} {
    set port [lindex [[$block findNet $net] getBTerms] 0]
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    foreach point $feeds {
        odb::dbBox_create $pin [$tech findLayer [lindex $point 0]] {*}[lrange $point 1 end]
    }
    $pin setPlacementStatus FIRM
}

# The solver drops a feed point that covers none of its nodes, without a word. Each such point is
# stretched along its wire to the nearest node that the last solution had on it.
proc onto_nodes {feeds wires segments unit} {
    set nodes {}
    set stream [open $segments]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        foreach first {0 3} {
            lassign [lrange $fields $first [expr {$first + 2}]] layer x y
            dict set nodes $layer [list [expr {round($x * $unit)}] [expr {round($y * $unit)}]] 1
        }
    }
    close $stream
    set moved {}
    foreach point $feeds {
        lassign $point layer left low right high
        set home ""
        foreach wire $wires {
            lassign $wire wire_layer wire_left wire_low wire_right wire_high
            if {$wire_layer eq $layer && $left >= $wire_left && $right <= $wire_right && $low >= $wire_low && $high <= $wire_high} {
                set home $wire
                break
            }
        }
        if {$home eq ""} {
            error "the feed point $point lies on no pin of its net"
        }
        lassign $home - wire_left wire_low wire_right wire_high
        set covered 0
        set nearest ""
        foreach node [dict keys [dict get $nodes $layer]] {
            lassign $node x y
            if {$x >= $left && $x <= $right && $y >= $low && $y <= $high} {
                set covered 1
                break
            }
            if {$x >= $wire_left && $x <= $wire_right && $y >= $wire_low && $y <= $wire_high} {
                set distance [expr {hypot($x - ($left + $right) / 2.0, $y - ($low + $high) / 2.0)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $x $y]
                }
            }
        }
        if {$covered} {
            lappend moved $point
        } elseif {$nearest eq ""} {
            error "the feed point $point lies on a pin with no node of the solver"
        } else {
            lassign $nearest - x y
            lappend moved [list $layer [expr {min($left, $x - 1)}] [expr {min($low, $y - 1)}] [expr {max($right, $x + 1)}] [expr {max($high, $y + 1)}]]
        }
    }
    return $moved
}

set channel [open $result.part w]
puts $channel [format "POWER %s %.6e %.6e workload:%.2f%% %s" $level $total $watts $coverage $volts]

# static drop of each rail at its worst instance
set folder [file dirname $result]
foreach net $nets {
    if {[$block findNet $net] eq "NULL" || ![llength [[$block findNet $net] getBTerms]]} {
        error "no supply net $net with pins"
    }
    if {$level eq "plumet_tnc"} {
        set feeds [top_feeds $block $net]
        set layer TopMetal2
    } else {
        set feeds [branch_feeds $block $net $top_database]
        set layer TopMetal1
    }
    set wires [lmap shape [pin_shapes $block $net $layer] { list $layer {*}$shape }]
    pins_to_wires $block $net
    set voltages $folder/${level}_$net.voltage.csv
    set segments $folder/${level}_$net.current.csv
    for {set round 1} {1} {incr round} {
        file delete $voltages $segments
        feed $block $tech $net $feeds
        analyze_power_grid -net $net -voltage_file $voltages -enable_em -em_outfile $segments
        if {![file readable $voltages] || ![file readable $segments]} {
            error "analyze_power_grid wrote no voltages for $net"
        }
        set placed [onto_nodes $feeds $wires $segments [$block getDbUnitsPerMicron]]
        if {$placed eq $feeds} {
            break
        }
        if {$round == 4} {
            error "the feed points of $net still miss the solver's nodes after $round rounds"
        }
        set feeds $placed
    }
    set stream [open $voltages]
    set header [split [gets $stream] ,]
    set columns {}
    foreach name {Instance Voltage {X location} {Y location}} {
        set index [lsearch -exact [lmap field $header {string trim $field}] $name]
        if {$index < 0} {
            error "$voltages has no column $name"
        }
        lappend columns $index
    }
    set worst ""
    set count 0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        lassign [lmap index $columns {string trim [lindex $fields $index]}] instance voltage x y
        if {$instance eq ""} {
            continue
        }
        incr count
        set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop $instance $x $y]
        }
    }
    close $stream
    if {!$count} {
        error "$voltages holds no instance"
    }
    lassign $worst drop instance x y
    puts $channel [format "DROP %s %.4f %.4f %d %d %s %s %s" $net [expr {$drop * 1e3}] [expr {100 * $drop / $volts}] \
        $count [llength $feeds] $x $y [string map {\\ {}} $instance]]
}

puts $channel END
close $channel
file rename -force $result.part $result
