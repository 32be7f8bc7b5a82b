if {[llength $argv] < 1} {
    puts stderr "usage: manifest.tcl HANDOFF CHECK_RESULT..."
    exit 2
}
set handoff [lindex $argv 0]
set failures {}

# each view: file, level, kind, corner or mode, the stage that wrote it
set views {}
foreach level {tnc_branch plumet_tnc} {
    lappend views $level.gds $level GDS - "eco (10_eco), streamed by the flow"
    if {$level eq "plumet_tnc"} {
        lappend views $level.lef $level LEF - "handoff export, write_abstract_lef on the final database"
        lappend views $level.v $level Verilog "partitions included" "handoff export, write_verilog without fill cells, and the partition's netlist"
        lappend views ${level}_blackbox.v $level Verilog "partition as a black box" "handoff export, write_verilog without fill cells"
        lappend views ${level}_pins.txt $level report - "handoff pins, every port shape with its edge and layer"
        lappend views ${level}_clock_latency.txt $level report "slow, typ, fast; func" "handoff latency, clock arrival at the port registers"
    } else {
        lappend views $level.lef $level LEF - "abstract, the view that the top was built and signed off on"
        lappend views $level.v $level Verilog - "handoff export, write_verilog without fill cells"
    }
    foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
        if {$level eq "plumet_tnc"} {
            lappend views ${level}_$corner.lib $level Liberty $name "handoff liberty, write_timing_model with this corner alone"
        } else {
            lappend views ${level}_$corner.lib $level Liberty $name "abstract, write_timing_model with this corner alone"
        }
        set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
        lappend views ${level}_$corner.spef $level SPEF $name "handoff export, sign-off's extraction with C_UNIT $scale"
    }
    foreach mode {func shift} {
        lappend views $level.$mode.sdc $level SDC $mode "handoff sdc, the committed constraints resolved on the final database"
    }
}

set lines {}
foreach {file level kind label stage} $views {
    set path $handoff/$level/$file
    if {![file exists $path] || [file size $path] == 0} {
        lappend failures "no view $path"
        continue
    }
    lappend lines [format "%-40s %-10s %-8s %-22s %s" $level/$file $level $kind $label $stage]
}

# the checks of the top's views
foreach path [lrange $argv 1 end] {
    if {![file readable $path]} {
        lappend failures "no check result $path"
        continue
    }
    set channel [open $path]
    set text [string trimright [read $channel] \n]
    close $channel
    if {[lindex [split $text \n] end] ne "PASS"} {
        lappend failures "check failed: [lindex [split $text \n] 0]"
    }
}

set channel [open $handoff/manifest.txt.part w]
puts $channel [format "%-40s %-10s %-8s %-22s %s" file level view "corner or mode" stage]
puts $channel [join $lines \n]
puts $channel ""
puts $channel "SDC: set timing_corner to slow, typ or fast before reading it."
puts $channel "Checks of the top's views: [llength [lrange $argv 1 end]], [expr {[llength $failures] ? "with failures" : "all passed"}]."
close $channel
file rename -force $handoff/manifest.txt.part $handoff/manifest.txt
puts [exec cat $handoff/manifest.txt]

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts PASS
