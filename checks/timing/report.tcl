set usage "usage: report.tcl slack|clocks KNOWN_MISSES TARGETS RESULT..."
if {[llength $argv] < 4} {
    puts stderr $usage
    exit 2
}
lassign $argv kind misses_file targets
set results [lrange $argv 3 end]
set checks {setup hold recovery removal gating_setup gating_hold}
set failures {}
set misses [dict create]
set explained {}
set examined {}

proc fail {message} {
    lappend ::failures $message
}

# known misses, one a line: KEY REASON, where KEY is MODE/CORNER/CHECK or CLOCK/CORNER/skew|insertion
if {![file readable $misses_file]} {
    puts stderr "FAIL no file of known misses $misses_file"
    exit 1
}
set channel [open $misses_file]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
        fail "$misses_file line $number: a known miss needs its key and its reason"
        continue
    }
    dict set misses $key $reason
}
close $channel

proc known {key} {
    dict for {pattern reason} $::misses {
        if {[string match $pattern $key]} {
            lappend ::explained $pattern
            return $reason
        }
    }
    return ""
}

# session results
set sessions {}
foreach path $results {
    if {![file readable $path]} {
        fail "no result $path: its session did not finish"
        continue
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines end] ne "END"} {
        fail "$path is cut short"
        continue
    }
    set session ""
    foreach line [lrange $lines 0 end-1] {
        if {[regexp {^SESSION (\w+) (\w+) (\S+) (parasitics|no_parasitics)$} $line -> mode corner library annotation]} {
            set session "$mode/$corner"
            dict set sessions $session annotation $annotation
            dict set sessions $session library $library
        } elseif {$session eq ""} {
            fail "$path: '$line' comes before its SESSION line"
        } elseif {[regexp {^ANNOTATION (\d+) (\d+)$} $line -> missing partly]} {
            dict set sessions $session unannotated $missing
            dict set sessions $session partly $partly
        } elseif {[regexp {^SLACK (\w+) (\d+) (\S+) (\S+) (\d+) (\S+)$} $line -> check count worst total failing at]} {
            dict set sessions $session slack $check [list $count $worst $total $failing $at]
        } elseif {[regexp {^ARRIVAL (\S+) (registers|srams) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> clock what count early late first last]} {
            dict set sessions $session $what $clock [list $count $early $late $first $last]
        } elseif {[regexp {^LEVEL (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> clock level count early late mean entry]} {
            dict set sessions $session levels $level [list $count $early $late $mean $entry]
        } elseif {[regexp {^RESET (\S+) (\S+) (\S+)$} $line -> level port total]} {
            dict set sessions $session reset $level [list $port $total]
        } else {
            fail "$path: unparsed line '$line'"
        }
    }
}
if {![dict size $sessions]} {
    fail "no session reported"
}

set development 0
dict for {session facts} $sessions {
    if {[dict get $facts annotation] eq "no_parasitics"} {
        set development 1
    } elseif {![dict exists $facts unannotated]} {
        fail "$session: no annotation line"
    } elseif {[dict get $facts unannotated] + [dict get $facts partly] > 0} {
        fail "$session: [dict get $facts unannotated] drivers have no parasitics and [dict get $facts partly] lack some, so the SPEF files do not match the netlists"
    }
}

proc section {session part} {
    if {![dict exists $::sessions $session $part]} {
        fail "$session has no $part section"
        return {}
    }
    return [dict get $::sessions $session $part]
}

# slack table
if {$kind eq "slack"} {
    puts [format "%-6s %-6s %-13s %9s %10s %11s %8s  %s" mode corner check endpoints "worst ns" "TNS ns" failing "worst endpoint"]
    dict for {session facts} $sessions {
        lassign [split $session /] mode corner
        set found [section $session slack]
        foreach check $checks {
            if {![dict exists $found $check]} {
                fail "$session has no $check line"
                continue
            }
            lassign [dict get $found $check] count worst total failing at
            puts [format "%-6s %-6s %-13s %9d %10s %11s %8d  %s" $mode $corner $check $count $worst $total $failing $at]
            set key $session/$check
            lappend examined $key
            if {$count == 0} {
                set reason [known $key]
                if {$reason eq ""} {
                    fail "$key: no endpoint has this check, so the constraints or the netlist lost it"
                } else {
                    puts "  known miss $key: $reason"
                }
            } elseif {$worst < 0} {
                set reason [known $key]
                if {$reason eq ""} {
                    fail [format "%s: worst slack %.3f ns, TNS %.3f ns over %d endpoints" $key $worst $total $failing]
                } else {
                    puts "  known miss $key: $reason"
                }
            }
        }
    }
} elseif {$kind eq "clocks"} {
    # targets: CLOCK:SKEW:INSERTION in ns, the clock name a pattern, and split:SHARE:LIMIT for
    # each level's share of clk_dsp and of the functional rst_n bound
    set bars {}
    set shares [dict create]
    foreach target [split $targets] {
        if {[regexp {^split:(\w+):([\d.]+)$} $target -> share limit]} {
            dict set shares $share $limit
            continue
        }
        if {![regexp {^([^:]+):([\d.]+):([\d.]+)$} $target -> pattern skew insertion]} {
            puts stderr "FAIL unreadable clock target '$target'"
            exit 1
        }
        lappend bars $pattern $skew $insertion
    }
    puts [format "%-9s %-6s %-9s %5s %9s %9s %8s %10s %8s %10s" clock corner pins count "first ns" "last ns" "skew ns" "insert ns" "skew max" "insert max"]
    dict for {session facts} $sessions {
        lassign [split $session /] mode corner
        set registers [section $session registers]
        set macros [expr {[dict exists $facts srams] ? [dict get $facts srams] : {}}]
        foreach {pattern skew_bar insertion_bar} $bars {
            if {![llength [dict keys $registers $pattern]]} {
                fail "$session: no register is clocked by $pattern"
            }
        }
        foreach clock [lsort [dict keys $registers]] {
            lassign [dict get $registers $clock] count early late first last
            set skew [expr {$late - $early}]
            set skew_bar -
            set insertion_bar -
            foreach {pattern skew_target insertion_target} $bars {
                if {[string match $pattern $clock]} {
                    set skew_bar $skew_target
                    set insertion_bar $insertion_target
                    break
                }
            }
            puts [format "%-9s %-6s %-9s %5d %9.3f %9.3f %8.3f %10.3f %8s %10s" $clock $corner registers $count $early $late $skew $late $skew_bar $insertion_bar]
            puts "  first $first, last $last"
            if {[dict exists $macros $clock]} {
                lassign [dict get $macros $clock] sram_count sram_early sram_late
                puts [format "%-9s %-6s %-9s %5d %9.3f %9.3f" $clock $corner srams $sram_count $sram_early $sram_late]
            }
            if {$skew_bar eq "-"} {
                continue
            }
            foreach {figure value bar} [list skew $skew $skew_bar insertion $late $insertion_bar] {
                set key $clock/$corner/$figure
                lappend examined $key
                if {$value > $bar} {
                    set reason [known $key]
                    if {$reason eq ""} {
                        fail [format "%s: %.3f ns over the target of %s ns" $key $value $bar]
                    } else {
                        puts "  known miss $key: $reason"
                    }
                }
            }
        }
    }
    # shares of the levels
    # Each partition counts from the arrival at its own clk_dsp and rst_n pins. The top's window
    # holds its own registers and the mean arrival of each partition's registers.
    if {[dict size $shares]} {
        puts ""
        puts [format "%-6s %-10s %-22s %9s %9s" corner level share ns limit]
        dict for {session facts} $sessions {
            lassign [split $session /] mode corner
            set levels [section $session levels]
            set reset [section $session reset]
            if {![dict exists $levels top] || ![dict exists $reset top]} {
                fail "$session has no line for the top's own registers"
                continue
            }
            set figures {}
            lassign [dict get $levels top] count window_early window_late
            dict for {level facts} $levels {
                if {$level eq "top"} {
                    continue
                }
                lassign $facts count early late mean entry
                lappend figures $level partition_skew [expr {$late - $early}]
                lappend figures $level partition_insertion [expr {$late - $entry}]
                lappend figures $level top_entry $entry
                set window_early [expr {min($window_early, $mean)}]
                set window_late [expr {max($window_late, $mean)}]
                if {![dict exists $reset $level]} {
                    fail "$session has no rst_n line for $level"
                    continue
                }
                lassign [dict get $reset $level] port total
                lappend figures $level reset_top $port
                lappend figures $level reset_partition [expr {$total - $port}]
            }
            lappend figures top top_window [expr {$window_late - $window_early}]
            foreach share [dict keys $shares] {
                if {[lsearch -exact $figures $share] < 0} {
                    fail "$session gives no figure for the share $share"
                }
            }
            foreach {level share value} $figures {
                set limit [expr {[dict exists $shares $share] ? [dict get $shares $share] : "-"}]
                puts [format "%-6s %-10s %-22s %9.3f %9s" $corner $level $share $value $limit]
                if {$limit eq "-"} {
                    continue
                }
                set key split/$corner/$share
                lappend examined $key
                if {$value > $limit} {
                    set reason [known $key]
                    if {$reason eq ""} {
                        fail [format "%s at %s: %.3f ns over the share of %s ns" $key $level $value $limit]
                    } else {
                        puts "  known miss $key: $reason"
                    }
                }
            }
        }
    }
} else {
    puts stderr $usage
    exit 2
}

# a known miss that explains nothing in what was examined has to go
dict for {pattern reason} $misses {
    if {$pattern ni $explained && [llength [lsearch -all -glob $examined $pattern]]} {
        fail "known miss $pattern no longer misses: remove it"
    }
}

if {$development} {
    puts "development run without parasitics: not a sign-off result"
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS"
