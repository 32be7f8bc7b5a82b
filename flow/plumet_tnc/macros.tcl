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

# pin rows
# A partition's north pins stand one track apart, alternately on Metal2 and Metal4, so their nets
# take every other vertical track above the row until they turn. Cells there need the same Metal2
# tracks to reach their pins, and the detailed router left about 500 markers over branch 1's row,
# where the strip's cells covered 79% of the band. The strip keeps no cell within 40 um above the
# halo over each row, widened by 12 um at either end, so that the nets fan out over it.
set row_keepout 40
set row_margin 12
set pins_left 1e9
set pins_right -1e9
foreach mterm [$branch_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box yMax] == [$branch_master getHeight]} {
                set pins_left [expr {min($pins_left, [ord::dbu_to_microns [$box xMin]])}]
                set pins_right [expr {max($pins_right, [ord::dbu_to_microns [$box xMax]])}]
            }
        }
    }
}
if {$pins_right < $pins_left} {
    error "the partition has no pins on its north edge"
}
set keepout_bottom [expr {$branch_top + $::env(MACRO_HALO)}]
set keepout_top [expr {$keepout_bottom + $row_keepout}]
for {set index 0} {$index < 4} {incr index} {
    set origin [expr {$margin_x + $index * $pitch}]
    blockage [expr {$origin + $pins_left - $row_margin}] $keepout_bottom [expr {$origin + $pins_right + $row_margin}] $keepout_top
}
puts [format "pin rows kept clear from %.2f to %.2f um of each partition, %.2f to %.2f um high" \
    [expr {$pins_left - $row_margin}] [expr {$pins_right + $row_margin}] $keepout_bottom $keepout_top]

# root gates
# Each branch's root gate stands in the strip straight above the partition's clk_dsp pin, on the
# first row clear of the pin row's keep-out, with its enable flop and its restart-hold flop beside
# it, all fixed, so that the gate drives one short wire and the enable reaches the gate well within
# the gating check.
set row_orient R0
set gate_y [expr {$margin_y + ceil(($keepout_top - $margin_y) / $row_height) * $row_height}]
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

# dsp reset synchronizer
# The top's dsp reset tree reaches the solver, the tap store and the tracker in the middle of the
# strip and the root gates' restart-hold flops above every partition, so its synchronizer stands
# fixed at the strip's centre, where the tree's longest branch is half the strip.
set center_x [expr {$margin_x + floor($core_width / 2 / $site_width) * $site_width}]
set center_y [expr {$margin_y + round(($core_height + $keepout_top - $margin_y) / 2 / $row_height) * $row_height}]
set row_orient R0
foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == [ord::microns_to_dbu $center_y]} {
        set row_orient [$row getOrient]
    }
}
set synchronizer {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_clk_rst_ctrl/u_dsp_reset/*} [$inst getName]]
        && [string match {sg13g2_*dfrbp*} [[$inst getMaster] getName]]} {
        lappend synchronizer $inst
    }
}
if {[llength $synchronizer] != 2} {
    error "expected the top's two dsp reset synchronizer flops, found [llength $synchronizer]"
}
set offset 0.0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $synchronizer] {
    $inst setOrient $row_orient
    $inst setLocation [ord::microns_to_dbu [expr {$center_x + $offset}]] [ord::microns_to_dbu $center_y]
    $inst setPlacementStatus FIRM
    puts [format "%s fixed at %.2f %.2f" [$inst getName] [expr {$center_x + $offset}] $center_y]
    # room for the scan flop that replaces it
    set offset [expr {$offset + 40 * $site_width}]
}
