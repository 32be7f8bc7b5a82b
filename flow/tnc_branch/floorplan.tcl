set util $::env(CORE_UTILIZATION)
set margin $::env(CORE_MARGIN)
set aspect $::env(DIE_ASPECT)
set strip $::env(STRIP_HEIGHT)
set channel $::env(BRANCH_CHANNEL)
set core_area [expr {($cell_area + $macro_area) / $util}]
set site_width 0.48
set row_height 3.78

# partition outline
# Four partitions of width w stand in a row under the top strip, and the top's die is an aspect:1
# rectangle: 4w + 3 channel + 2 margin = aspect (h + strip + 2 margin), with h = area / (w - 2 margin)
# + 2 margin. The left side grows with w and the right side falls, so bisection finds w.
proc die_balance {w} {
    global core_area margin aspect strip channel
    set h [expr {$core_area / ($w - 2 * $margin) + 2 * $margin}]
    return [expr {4 * $w + 3 * $channel + 2 * $margin - $aspect * ($h + $strip + 2 * $margin)}]
}
set low [expr {2 * $margin + 10}]
set high 5000.0
for {set step 0} {$step < 60} {incr step} {
    set mid [expr {($low + $high) / 2}]
    if {[die_balance $mid] < 0} {
        set low $mid
    } else {
        set high $mid
    }
}
set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set buffer_master RM_IHPSG13_1P_512x32_c2_bm_bist
set bank_width [expr {[[[ord::get_db] findMaster $bank_master] getWidth] / 1000.0}]
set bank_height [expr {[[[ord::get_db] findMaster $bank_master] getHeight] / 1000.0}]
set buffer_width [expr {[[[ord::get_db] findMaster $buffer_master] getWidth] / 1000.0}]
set buffer_height [expr {[[[ord::get_db] findMaster $buffer_master] getHeight] / 1000.0}]

# The west gap beside the bank stack carries the north ports down to the logic, so it bounds the width from below.
set least_core_width [expr {$bank_width + $::env(WEST_GAP)}]
set core_width [expr {max($low - 2 * $margin, $least_core_width)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "partition %.2f x %.2f um, core %.2f x %.2f um, %.0f um2 at %.0f%%" \
    $die_width $die_height $core_width $core_height $core_area [expr {100 * $util}]]

