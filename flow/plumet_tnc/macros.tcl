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

# root gates
# Each branch's root gate stands in the strip straight above the partition's clk_dsp pin, with its
# enable flop and its restart-hold flop beside it, all fixed, so that the gate drives one short wire
# and the enable reaches the gate well within the gating check.
set row_orient R0
set gate_y [expr {$margin_y + ceil(($branch_height + $::env(MACRO_HALO)) / $row_height) * $row_height}]
foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == [ord::microns_to_dbu $gate_y]} {
        set row_orient [$row getOrient]
    }
}
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^u_clk_rst_ctrl/gen_branch\\?\[(\d)\\?\]\.(u_root_gate/u_gate|gate_enable|hold_released)} $name match index kind]} {
        if {$kind ne "u_root_gate/u_gate" && ![string match {sg13g2_*dfrbp*} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [[[[ord::get_db_block] findInst u_branch$index] findITerm clk_dsp] getAvgXY] found pin_x pin_y
        set offset [dict get {u_root_gate/u_gate 0 gate_enable 12 hold_released 36} $kind]
        set x [expr {round(([ord::dbu_to_microns $pin_x] + $offset) / $site_width) * $site_width}]
        $inst setOrient $row_orient
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $gate_y]
        $inst setPlacementStatus FIRM
        lappend fixed $name
        puts [format "%s fixed at %.2f %.2f" $name $x $gate_y]
    }
}
if {[llength $fixed] != 12} {
    error "expected four root gates with their enable and restart-hold flops, fixed [llength $fixed]"
}
