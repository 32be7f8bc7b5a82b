# partitions
# u_branch0 to u_branch3 stand in a row from the west along the core's south edge, all R0.
set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "tnc_branch"} {
        lappend names [$inst getName]
    }
}
set names [lsort -dictionary $names]
if {$names ne {u_branch0 u_branch1 u_branch2 u_branch3}} {
    error "expected partitions u_branch0 to u_branch3, found $names"
}
set index 0
foreach name $names {
    place_macro -macro_name $name -location [list [expr {$margin_x + $index * $pitch}] $margin_y] -orientation R0 -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    incr index
}
cut_rows

# keep-outs
# The channels between partitions carry only wires, and a halo keeps the strip's cells off the
# partitions' north edges, where their ports stand.
proc blockage {x1 y1 x2 y2} {
    return [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
}
set branch_top [expr {$margin_y + $branch_height}]
for {set index 0} {$index < 3} {incr index} {
    set left [expr {$margin_x + $index * $pitch + $branch_width}]
    blockage $left $margin_y [expr {$margin_x + ($index + 1) * $pitch}] $branch_top
}
blockage $margin_x $branch_top [expr {$margin_x + $core_width}] [expr {$branch_top + $::env(MACRO_HALO)}]
