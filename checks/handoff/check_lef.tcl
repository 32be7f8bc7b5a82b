set level $::env(HANDOFF_LEVEL)
set lef $::env(HANDOFF_LEF)
set result $::env(HANDOFF_RESULT)

foreach path [list $lef $::env(HANDOFF_DATABASE)] {
    if {![file readable $path]} {
        error "no file $path"
    }
}
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures {}

# the abstract's macro, read line by line
# Every line inside the macro must be understood, so that a pin or shape is never skipped unread.
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set inside 0
set size ""
set origin {0 0}
set pins {}
set obstructions 0
set section ""
foreach line $lines {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {!$inside} {
        if {$line eq "MACRO $level"} {
            set inside 1
        }
        continue
    }
    if {$line eq "" || [regexp {^(FOREIGN|CLASS|SYMMETRY|SITE|PORT|USE SIGNAL|USE CLOCK|SHAPE)\M} $line]} {
        continue
    }
    if {$line eq "END $level"} {
        set inside 2
        break
    }
    if {[regexp {^SIZE ([\d.]+) BY ([\d.]+) ;$} $line -> width height]} {
        set size [list $width $height]
    } elseif {[regexp {^ORIGIN ([-\d.]+) ([-\d.]+) ;$} $line -> x y]} {
        set origin [list $x $y]
    } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
        set section pin
        dict set pins $pin shapes {}
    } elseif {$section eq "pin" && [regexp {^DIRECTION (\S+) ;$} $line -> direction]} {
        dict set pins $pin direction $direction
    } elseif {$section eq "pin" && [regexp {^USE (POWER|GROUND) ;$} $line -> use]} {
        dict set pins $pin use $use
    } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
    } elseif {[regexp {^RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;$} $line -> x1 y1 x2 y2]} {
        set box [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $unit)} }]]
        if {$section eq "pin"} {
            dict with pins $pin {
                lappend shapes $box
            }
        } elseif {$section eq "obstruction"} {
            incr obstructions
        } else {
            lappend failures "LEF: shape outside a pin or OBS: $line"
        }
    } elseif {$line eq "OBS"} {
        set section obstruction
    } elseif {$line eq "END"} {
        if {$section eq "obstruction"} {
            set section ""
        }
    } elseif {$section eq "pin" && $line eq "END $pin"} {
        set section ""
    } else {
        lappend failures "LEF: unparsed line '$line'"
    }
}
if {$inside != 2} {
    lappend failures "LEF: no complete MACRO $level in $lef"
}

# outline
set die [$block getDieArea]
set die_size [list [expr {([$die xMax] - [$die xMin]) / double($unit)}] [expr {([$die yMax] - [$die yMin]) / double($unit)}]]
if {$size eq ""} {
    lappend failures "LEF: no SIZE"
} elseif {abs([lindex $size 0] - [lindex $die_size 0]) > 0.001 || abs([lindex $size 1] - [lindex $die_size 1]) > 0.001} {
    lappend failures "outline: LEF $size, database $die_size um"
}
if {[$die xMin] != round([lindex $origin 0] * -$unit) || [$die yMin] != round([lindex $origin 1] * -$unit)} {
    lappend failures "origin: LEF $origin, database die at [$die xMin] [$die yMin]"
}
if {!$obstructions} {
    lappend failures "LEF: no obstruction"
}

# pins: names, directions, supplies and shapes
set checked 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![dict exists $pins $name]} {
        lappend failures "pin $name of the database is missing from the LEF"
        continue
    }
    incr checked
    set want [$term getIoType]
    if {![dict exists $pins $name direction] || [dict get $pins $name direction] ne $want} {
        lappend failures "pin $name: direction [expr {[dict exists $pins $name direction] ? [dict get $pins $name direction] : {none}}] in the LEF, $want in the database"
    }
    set type [$term getSigType]
    if {$type in {POWER GROUND} && (![dict exists $pins $name use] || [dict get $pins $name use] ne $type)} {
        lappend failures "pin $name: not USE $type in the LEF"
    }
    set boxes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $boxes] ne [lsort [dict get $pins $name shapes]]} {
        lappend failures "pin $name: shapes differ, LEF [lsort [dict get $pins $name shapes]], database [lsort $boxes]"
    }
    dict unset pins $name
}
foreach name [dict keys $pins] {
    lappend failures "pin $name of the LEF is not a port of the database"
}

set channel [open $result.part w]
puts $channel "LEF [file tail $lef] against [file tail $::env(HANDOFF_DATABASE)]: $checked pins, outline $die_size um, $obstructions obstruction shapes"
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
