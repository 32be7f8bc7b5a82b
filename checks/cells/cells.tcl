# usage: yosys -q -c checks/cells/cells.tcl -- LIBERTY CLOCK_GATES OUT
yosys -import
lassign $argv liberty clock_gates out

# functional models
# Without -lib, read_liberty turns each cell's function and ff or latch group into logic. It leaves
# out the integrated clock gates, whose function is a statetable, so their models are appended from
# CLOCK_GATES as written.
read_liberty -ignore_miss_func $liberty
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
