if {[llength $argv] < 2} {
    puts stderr "usage: latency_report.tcl OUTPUT RESULT..."
    exit 2
}
set output [lindex $argv 0]

# lines of a session's result, the END line checked and dropped
proc result_lines {path} {
    if {![file readable $path]} {
        error "no result $path"
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines end] ne "END"} {
        error "$path is cut short"
    }
    return [lrange $lines 0 end-1]
}

set text "Clock arrival at the block's registers in ns, midway between early and late, with sign-off's parasitics.\n\n"
append text "Mean over each clock's registers of the top, from which the SDC's port budgets count (functional mode):\n"
append text [format "%-8s %-10s %8s  %s\n" corner clock mean "register nearest the mean"]
set ports ""
foreach path [lrange $argv 1 end] {
    foreach line [result_lines $path] {
        if {[regexp {^REFERENCE (\S+) (\S+) (\S+)$} $line -> clock pin mean]} {
            regexp {_(slow|typ|fast)\.txt$} $path -> corner
            append text [format "%-8s %-10s %8.3f  %s\n" $corner $clock $mean $pin]
        } elseif {[regexp {^LATENCY (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> corner group clock count least mean most]} {
            append ports [format "%-8s %-9s %-10s %9d %8.3f %8.3f %8.3f\n" $corner $group $clock $count $least $mean $most]
        } else {
            error "$path: unparsed line '$line'"
        }
    }
}
append text "\nRegisters at each port group, flat through the partitions:\n"
append text [format "%-8s %-9s %-10s %9s %8s %8s %8s\n" corner ports clock registers least mean most]
append text $ports

set channel [open $output.part w]
puts -nonewline $channel $text
close $channel
file rename -force $output.part $output
