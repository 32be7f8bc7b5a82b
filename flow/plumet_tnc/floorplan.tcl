set util $::env(CORE_UTILIZATION)
set margin $::env(CORE_MARGIN)
set aspect $::env(DIE_ASPECT)
set channel $::env(BRANCH_CHANNEL)
set site_width 0.48
set row_height 3.78
set branch_master [[ord::get_db] findMaster tnc_branch]
set branch_width [ord::dbu_to_microns [$branch_master getWidth]]
set branch_height [ord::dbu_to_microns [$branch_master getHeight]]

# die outline
# Four partitions and three channels set the width, and the die is an aspect:1 rectangle. The
# strip above the partitions takes the rest of the height, and must hold the top's own cells at
# the starting utilization.
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set channel [expr {ceil($channel / $site_width) * $site_width}]
set pitch [expr {ceil(($branch_width + $channel) / $site_width) * $site_width}]
set core_width [expr {3 * $pitch + ceil($branch_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_height [expr {round(($die_width / $aspect - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set branch_rows [expr {ceil(($branch_height + $::env(MACRO_HALO)) / $row_height) * $row_height}]
set strip_height [expr {$core_height - $branch_rows}]
# The strip may stand a little above the starting utilization (STRIP_UTILIZATION), because the
# die's rows round its height down and the die-area goal leaves no row to spare.
set strip_util $::env(STRIP_UTILIZATION)
set strip_needed [expr {$cell_area / $strip_util / $core_width}]
puts [format "die %.2f x %.2f um (%.2f:1, %.0f um2), strip %.1f um for the top's cells at %.1f%%" $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] $strip_height \
    [expr {100 * $cell_area / $core_width / $strip_height}]]
if {$strip_height < $strip_needed} {
    error [format "the strip is %.1f um but the top's cells need %.1f um at %.0f%%: raise STRIP_HEIGHT of the branch" \
        $strip_height $strip_needed [expr {100 * $strip_util}]]
}
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
