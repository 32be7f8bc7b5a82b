# The final database of a level, with plain slashes in its flat names.
# Names that the flow derived from flat names keep an escaped slash (clonenet_1_u_dcd_solver\/ring_clock)
# beside names with a plain one, and a SPEF reader looks the first kind up under the wrong name. Every
# escaped slash is made plain, as sign-off does before it extracts, so that the netlist, the SPEF and
# the SDC written here use sign-off's names.
proc read_final_database {path level} {
    if {![file readable $path]} {
        error "no database $path"
    }
    read_db $path
    set block [ord::get_db_block]
    if {[$block getName] ne $level} {
        error "$path holds [$block getName], not $level"
    }
    foreach object [concat [$block getInsts] [$block getNets]] {
        set name [$object getName]
        if {[string first "\\/" $name] >= 0} {
            $object rename [string map [list "\\/" /] $name]
        }
    }
    return $block
}

# A SPEF whose names hold plain slashes divides its paths with '|'. The timer splits the names it
# looks up at its own divider, so it takes the file's divider while the file is read.
proc read_parasitics {path args} {
    if {![file readable $path]} {
        error "no parasitics $path"
    }
    if {![regexp -line {^\*DIVIDER (\S)} [exec head -n 20 $path] -> divider]} {
        error "$path has no DIVIDER line in its header"
    }
    sta::set_path_divider $divider
    read_spef {*}$args $path
    sta::set_path_divider /
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found 0 unannotated drivers} $annotation]} {
        error "$path leaves drivers unannotated: [string trim $annotation]"
    }
}
