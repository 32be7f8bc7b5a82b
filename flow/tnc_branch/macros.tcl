# macros
# The banks form a stack in the north-east corner with their pin rows facing one channel (upper R0,
# lower MX); the alignment buffer stands below them at the east edge, its pins facing the logic.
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
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set stack_x [expr {$margin_x + floor(($core_width - $bank_width) / $site_width) * $site_width}]
set upper_y [expr {$margin_y + floor(($core_height - $bank_height) / $row_height) * $row_height}]
set lower_y [expr {$upper_y - ceil(($::env(BANK_CHANNEL) + $bank_height) / $row_height) * $row_height}]
set halo $::env(MACRO_HALO)
set buffer_x [expr {$margin_x + floor(($core_width - $buffer_width) / $site_width) * $site_width}]
set buffer_y [expr {$lower_y - ceil(($halo + $buffer_height) / $row_height) * $row_height}]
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
set upper_top [expr {$upper_y + $bank_height}]
set lower_top [expr {$lower_y + $bank_height}]
set buffer_top [expr {$buffer_y + $buffer_height}]
blockage [expr {$stack_x - $halo}] $upper_y $stack_x $upper_top
blockage [expr {$stack_x - $halo}] $lower_y $stack_x $lower_top
blockage [expr {$stack_x - $halo}] [expr {$lower_y - $halo}] $core_right $lower_y
blockage [expr {$buffer_x - $halo}] $buffer_y $buffer_x [expr {$buffer_top + $halo}]

# The channel holds only the bank multiplexers and registers (about half of it), and its west
# mouth stays free for the wires that enter it, so global placement cannot fill either.
set channel_blockage [blockage $stack_x $lower_top $core_right $upper_y]
$channel_blockage setMaxDensity $::env(CHANNEL_DENSITY)
set mouth_blockage [blockage [expr {$stack_x - $::env(MOUTH_WIDTH)}] [expr {$lower_top - $halo}] \
    [expr {$stack_x + $::env(MOUTH_WIDTH)}] [expr {$upper_y + $halo}]]
$mouth_blockage setSoft

foreach name [concat $banks $buffers] {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    puts [format "%s %s at %.2f %.2f to %.2f %.2f" $name [[[ord::get_db_block] findInst $name] getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
