set level $::env(HANDOFF_LEVEL)
set database $::env(HANDOFF_DATABASE)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)

source checks/handoff/database.tcl
set block [read_final_database $database $level]

# netlist without the cells that have no signal pin (fill)
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
    if {![llength $signals]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $work/$level.v
puts "physical-only masters left out: $physical"

# abstract of the top
# The branch hands over the abstract that the top was built and signed off on.
if {$level eq "plumet_tnc"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# parasitics as sign-off extracts them
# Sign-off sets these via resistances before extraction, and scales capacitance by the header's
# C_UNIT at each corner. The copies below carry the same factors. The flat names hold plain slashes,
# so the copies divide paths with '|', as sign-off's do.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $work/$level.raw.spef

foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set source [open $work/$level.raw.spef]
    set target [open $out/${level}_$corner.spef.part w]
    set changed {}
    while {[gets $source line] >= 0} {
        if {[regexp {^\*DIVIDER\s+/\s*$} $line]} {
            set line "*DIVIDER |"
            lappend changed divider
        } elseif {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $target "*C_UNIT $scale PF"
            lappend changed unit
            break
        }
        puts $target $line
    }
    if {$changed ne {divider unit}} {
        error "$work/$level.raw.spef lacks the header lines '*DIVIDER /' and '*C_UNIT 1 PF' in this order"
    }
    fcopy $source $target
    close $source
    close $target
    file rename -force $out/${level}_$corner.spef.part $out/${level}_$corner.spef
}
file delete $work/$level.raw.spef
puts "HANDOFF export $level done"
