set level $::env(POWER_LEVEL)
set database $::env(POWER_DATABASE)
set result $::env(POWER_RESULT)

if {![file readable $database]} {
    error "no database $database"
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "$database holds [$block getName], not $level"
}
set unit [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::unit}
}

# cells, SRAMs and partitions
# Fill, tap and decap cells are left out, as the floorplan check leaves them out.
set cells 0
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_fill* [$master getName]] \
            || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "tnc_branch"} {
        set partition_area [expr {$partition_area + $size}]
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $size}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $size}]
    }
}

# core that the target sizes
# At the top that is the strip: the partitions and the hard blockages over the channels between them are taken out.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set counted_area [expr {$core_area - $partition_area}]
if {$level ne "tnc_branch"} {
    foreach blockage [$block getBlockages] {
        set density [$blockage getMaxDensity]
        if {![$blockage isSoft] && ($density == 0 || $density == 100)} {
            set box [$blockage getBBox]
            set counted_area [expr {$counted_area - [microns [$box getDX]] * [microns [$box getDY]]}]
        }
    }
}

set die [$block getDieArea]
set channel [open $result w]
puts $channel [format "UTILIZATION %s %d %.1f %.1f %.1f %.1f %.1f %.2f %.2f %.2f %.2f %s" $level $cells $cell_area $sram_area \
    $partition_area $core_area $counted_area [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] $database]
puts $channel END
close $channel
