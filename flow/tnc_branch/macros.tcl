# macros
# The two banks stand along the north and south edges with their pin rows facing the logic between
# them (upper R0, lower MX), so no bank's wires have to leave a closed channel. The alignment buffer
# stands midway between them, its pins facing south. All three keep EAST_GAP from the east edge.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}
set banks [macros_of $bank_master]
set buffers [macros_of $buffer_master]
if {[llength $banks] != 2 || [llength $buffers] != 1} {
    error "expected two $bank_master and one $buffer_master, found [llength $banks] and [llength $buffers]"
}
set east_gap $::env(EAST_GAP)
set stack_x [expr {$margin_x + floor(($core_width - $bank_width - $east_gap) / $site_width) * $site_width}]
set stack_right [expr {$stack_x + $bank_width}]
set upper_y [expr {$margin_y + floor(($core_height - $bank_height) / $row_height) * $row_height}]
set lower_y $margin_y
set halo $::env(MACRO_HALO)
set buffer_x [expr {$stack_x + floor(($bank_width - $buffer_width) / $site_width) * $site_width}]
set middle [expr {($lower_y + $bank_height + $upper_y) / 2}]
set buffer_y [expr {$margin_y + round(($middle - $buffer_height / 2 - $margin_y) / $row_height) * $row_height}]
place_macro -macro_name [lindex $banks 0] -location [list $stack_x $upper_y] -orientation R0 -exact
place_macro -macro_name [lindex $banks 1] -location [list $stack_x $lower_y] -orientation MX -exact
place_macro -macro_name [lindex $buffers 0] -location [list $buffer_x $buffer_y] -orientation R0 -exact
foreach name [concat $banks $buffers] {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
cut_rows

# keep-outs
# Hard halos on the macros' sides without pins; the pin sides stay open for the registers at the macro.
proc blockage {x1 y1 x2 y2} {
    return [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
}
set buffer_right [expr {$buffer_x + $buffer_width}]
set buffer_top [expr {$buffer_y + $buffer_height}]
foreach bottom [list $upper_y $lower_y] {
    blockage [expr {$stack_x - $halo}] $bottom $stack_x [expr {$bottom + $bank_height}]
    blockage $stack_right $bottom [expr {$stack_right + $halo}] [expr {$bottom + $bank_height}]
}
blockage [expr {$buffer_x - $halo}] $buffer_y $buffer_x [expr {$buffer_top + $halo}]
blockage $buffer_right $buffer_y [expr {$buffer_right + $halo}] [expr {$buffer_top + $halo}]
blockage $buffer_x $buffer_top $buffer_right [expr {$buffer_top + $halo}]

foreach name [concat $banks $buffers] {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    puts [format "%s %s at %.2f %.2f to %.2f %.2f" $name [[[ord::get_db_block] findInst $name] getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# dsp reset synchronizer
# The dsp reset tree of about 2,800 flops starts at the synchronizer, which stands fixed at the
# centre of the partition and is clocked as an ordinary leaf, so that recovery and removal do not
# depend on where the placer would have put it.
set center_x [expr {$margin_x + floor($core_width / 2 / $site_width) * $site_width}]
set center_y [expr {$margin_y + floor($core_height / 2 / $row_height) * $row_height}]
set synchronizer {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_branch_ctrl/u_dsp_reset_sync/*} [$inst getName]]
        && [string match {sg13g2_*dfrbp*} [[$inst getMaster] getName]]} {
        lappend synchronizer $inst
    }
}
if {![llength $synchronizer]} {
    error "no dsp reset synchronizer flops found"
}
set row_orient R0
foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == [ord::microns_to_dbu $center_y]} {
        set row_orient [$row getOrient]
    }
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
