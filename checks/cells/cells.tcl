# usage: yosys -q -c checks/cells/cells.tcl -- LIBERTY CLOCK_GATES OUT [compact]
yosys -import
lassign $argv liberty clock_gates out form

# functional models
# Without -lib, read_liberty turns each cell's function and ff or latch group into logic. It leaves
# out the integrated clock gates, whose function is a statetable, so their models are appended from
# CLOCK_GATES as written.
read_liberty -ignore_miss_func $liberty

# compact models for event-driven simulation
# read_liberty keeps a second flop for the inverted state of every flop, even where no pin uses it; dropping
# unused logic and merging equal flops leaves one process per flop, which made Icarus 1.4 times faster.
if {$form eq "compact"} {
    opt_clean -purge
    opt -full
    opt_clean -purge
}
file mkdir [file dirname $out]
write_verilog -noattr $out.new
set source [open $clock_gates]
set target [open $out.new a]
puts $target ""
fcopy $source $target
close $source
close $target

# every cell of the library has a model
set handle [open $liberty]
set cells [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $handle]]
close $handle
set handle [open $out.new]
set models [regexp -all -inline -line {^module (\w+)} [read $handle]]
close $handle
set missing {}
foreach {line cell} $cells {
    if {[lsearch -exact $models $cell] < 0} {
        lappend missing $cell
    }
}
if {[llength $missing]} {
    file delete $out.new
    error "no model for [join $missing {, }]"
}
file rename -force $out.new $out
puts "[expr {[llength $cells] / 2}] cell models in $out"
