set usage "usage: report.tcl utilization TARGET TOLERANCE RESULT... | report.tcl ir LIMITS... -- RESULT..."
set failures {}

proc fail {message} {
    lappend ::failures $message
}

# lines of a session's result, the END line checked and dropped
proc result_lines {path} {
    if {![file readable $path]} {
        fail "no result $path: its session did not finish"
        return {}
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines end] ne "END"} {
        fail "$path is cut short"
        return {}
    }
    return [lrange $lines 0 end-1]
}

set kind [lindex $argv 0]
if {$kind eq "utilization" && [llength $argv] >= 4} {
    lassign $argv - target tolerance
    set floor [expr {$target - $tolerance}]
    puts [format "%-11s %-18s %-18s %6s %10s %9s %13s %11s %11s %9s" level "die um" "core um" cells "cell um2" "SRAM um2" "partition um2" "counted um2" utilization "cells only"]
    set seen {}
    foreach path [lrange $argv 3 end] {
        foreach line [result_lines $path] {
            set number {[-\d.]+}
            if {![regexp "^UTILIZATION (\\w+) (\\d+) ($number) ($number) ($number) ($number) ($number) ($number) ($number) ($number) ($number) (\\S+)\$" $line \
                    -> level cells cell_area sram_area partition_area core_area counted die_x die_y core_x core_y database]} {
                fail "$path: unparsed line '$line'"
                continue
            }
            lappend seen $level
            if {$counted <= 0} {
                fail "$level: the counted core area is $counted um2"
                continue
            }
            # Utilization is cell and SRAM area over the core, as the specification defines it.
            set utilization [expr {100 * ($cell_area + $sram_area) / $counted}]
            set alone [expr {100 * $cell_area / $counted}]
            puts [format "%-11s %-18s %-18s %6d %10.0f %9.0f %13.0f %11.0f %10.1f%% %8.1f%%" $level "$die_x x $die_y" "$core_x x $core_y" \
                $cells $cell_area $sram_area $partition_area $counted $utilization $alone]
            puts "  from $database"
            # Cells that the clock tree and repair add after placement raise the figure, so only a figure
            # below the target, from a core larger than the target sizes, fails.
            if {$utilization < $floor} {
                fail [format "%s: utilization %.1f%% is below the %s%% target by more than %s points" $level $utilization $target $tolerance]
            } else {
                puts [format "  %+.1f points against the %s%% starting target (at least %s%%)" [expr {$utilization - $target}] $target $floor]
            }
        }
    }
    foreach level {tnc_branch plumet_tnc} {
        if {$level ni $seen} {
            fail "no utilization of $level"
        }
    }
} elseif {$kind eq "ir" && [set split [lsearch -exact $argv --]] > 1} {
    # each level's share of the drop, from its limits file
    set limits {}
    foreach path [lrange $argv 1 [expr {$split - 1}]] {
        set level [lindex [split [file tail $path] .] 0]
        if {![file readable $path]} {
            fail "no limits file $path"
            continue
        }
        set channel [open $path]
        set text [read $channel]
        close $channel
        if {![regexp -line {^\s*ir_drop_pct\s*=\s*([\d.]+)\s*$} $text -> share]} {
            fail "$path sets no ir_drop_pct"
            continue
        }
        dict set limits $level $share
    }
    puts [format "%-11s %9s %5s %6s %9s %7s %8s  %s" level "power mW" rail feeds "drop mV" "drop %" "limit %" "worst instance (x, y um)"]
    set drops {}
    foreach path [lrange $argv [expr {$split + 1}] end] {
        set level ""
        foreach line [result_lines $path] {
            if {[regexp {^POWER (\w+) (\S+) (\S+) (\S+) (\S+)$} $line -> level own total activity volts]} {
                set power [expr {$total * 1e3}]
                if {![regexp {^workload:([\d.]+)%$} $activity -> named]} {
                    fail "$path: no workload activity in '$line'"
                    continue
                }
                set note [format "%.1f mW of its own, %s V, the workload's activity on %s%% of its pins" [expr {$own * 1e3}] $volts $named]
            } elseif {$level ne "" && [regexp {^DROP (\w+) ([\d.]+) ([\d.]+) (\d+) (\d+) (\S+) (\S+) (\S+)$} $line -> rail millivolts percent count feeds x y instance]} {
                if {![dict exists $limits $level]} {
                    fail "$level has no limits file"
                    continue
                }
                set limit [dict get $limits $level]
                dict set drops $rail $level $percent
                puts [format "%-11s %9.1f %5s %6d %9.2f %7.3f %8s  %s (%s, %s)" $level $power $rail $feeds $millivolts $percent $limit $instance $x $y]
                if {$percent > $limit} {
                    fail [format "%s %s: %.3f%% (%.2f mV) over the %s%% share" $level $rail $percent $millivolts $limit]
                }
            } else {
                fail "$path: unparsed line '$line'"
            }
        }
        if {$level ne ""} {
            puts "  $level: $note"
        }
    }
    # The drops of the levels add, and their shares add up to the limit per rail.
    set total [tcl::mathop::+ {*}[dict values $limits]]
    foreach rail {VDD VSS} {
        foreach level [dict keys $limits] {
            if {![dict exists $drops $rail $level]} {
                fail "no $rail drop of $level"
            }
        }
        if {[dict exists $drops $rail]} {
            set sum [tcl::mathop::+ {*}[dict values [dict get $drops $rail]]]
            puts [format "%s of both levels: %.3f%% of the %s%% limit" $rail $sum $total]
        }
    }
} else {
    puts stderr $usage
    exit 2
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS"
