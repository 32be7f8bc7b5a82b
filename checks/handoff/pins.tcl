set level $::env(HANDOFF_LEVEL)
set result $::env(HANDOFF_RESULT)
source checks/handoff/database.tcl
set block [read_final_database $::env(HANDOFF_DATABASE) $level]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# every port shape with its edge, layer and centre in um
set channel [open $result.part w]
puts $channel [format "%-24s %-6s %-7s %-6s %-10s %10s %10s %8s %8s" port use io edge layer x y width height]
foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set edges {}
            foreach {side touches} [list north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
                    west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]] {
                if {$touches} {
                    lappend edges $side
                }
            }
            set edge [expr {[llength $edges] ? [join $edges ,] : "inside"}]
            puts $channel [format "%-24s %-6s %-7s %-6s %-10s %10.3f %10.3f %8.3f %8.3f" [$term getName] [$term getSigType] [$term getIoType] \
                $edge [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2 / $unit}] \
                [expr {([$box xMax] - [$box xMin]) / $unit}] [expr {([$box yMax] - [$box yMin]) / $unit}]]
        }
    }
}
close $channel
file rename -force $result.part $result
