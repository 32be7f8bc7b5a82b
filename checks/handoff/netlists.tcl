if {[llength $argv] != 4} {
    puts stderr "usage: netlists.tcl TOP BRANCH WHOLE BLACKBOX"
    exit 2
}
lassign $argv top branch whole blackbox

proc contents {path} {
    if {![file readable $path]} {
        error "no netlist $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
set top_text [contents $top]
set branch_text [contents $branch]
if {![regexp {(?n)^\s*tnc_branch\s+u_branch0\s} $top_text]} {
    error "$top has no instance u_branch0 of tnc_branch"
}
if {[regexp {(?n)^module\s+tnc_branch\M} $top_text]} {
    error "$top already defines tnc_branch"
}

# ports of the partition: its module line and declarations
if {![regexp {(?s)(module tnc_branch \(.*?\);)\n(.*?)\n(?! (?:input|output|inout) )} $branch_text -> header declarations]} {
    error "$branch has no module tnc_branch with port declarations"
}
foreach line [split $declarations \n] {
    if {![regexp {^ (input|output|inout) } $line]} {
        error "$branch: unexpected line among the port declarations: '$line'"
    }
}

# the whole block, and the top with the partition as a black box
foreach {path text} [list $whole "$top_text\n$branch_text" $blackbox "$top_text\n(* blackbox *)\n$header\n$declarations\nendmodule\n"] {
    set channel [open $path.part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.part $path
}
