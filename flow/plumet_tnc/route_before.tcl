# antenna diodes at the partitions
# The partitions' abstract carries no antenna values, so a net that crosses a partition's edge can
# break the ratio in the GDS while check_antennas passes. Each partition input and each gate that a
# partition drives gets a diode beside it ahead of global routing.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    incr diodes
    set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    # a port net into a partition is kept from repair, which also bars the connection
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tnc_branch"} {
        continue
    }
    set partition_top [[$inst getBBox] yMax]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isInputSignal]} {
            # The south edge's inputs come straight from the die's pins a few microns away and
            # need none. A north input's diode stands on the first rows clear of the halo and the
            # pin row's keep-out above it.
            if {$y > [[$inst getBBox] yMin] + 10000} {
                set diode_y $partition_top
                set moved 1
                while {$moved} {
                    set moved 0
                    foreach blockage [$block getBlockages] {
                        set box [$blockage getBBox]
                        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $diode_y && $diode_y < [$box yMax]} {
                            set diode_y [$box yMax]
                            set moved 1
                        }
                    }
                }
                add_diode $net $x [expr {$diode_y + 2000}]
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [$load getAvgXY] found load_x load_y
                    add_diode $net $load_x $load_y
                }
            }
        }
    }
}
puts "partition diodes: $diodes"
detailed_placement
global_connect
check_placement -verbose

# test inputs
# The functional constraints hold test_mode and scan_en by case analysis, so no repair sees the
# slew of their nets, which reached the clock gates' SCE pins with up to 8.4 ns before port buffers
# stood at these ports. They are repaired here with the case analysis lifted, and their port nets
# are kept from later repair again afterwards.
set test_nets {}
foreach port {test_mode scan_en} {
    set net [[$block findBTerm $port] getNet]
    $net setDoNotTouch 0
    lappend test_nets $net
}
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
foreach net $test_nets {
    $net setDoNotTouch 1
}
detailed_placement
check_placement -verbose

# clock routing rules
# The strip has no room for the tree's double-spaced root wires, so the top's clock nets route at
# the default rule.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# channels
# Global routing's extra passes cleared the strip's overflow by sending 27 strip nets down a
# channel, along the die's south edge and up another, about 2.7 mm longer each, and a repair buffer
# can stand only at either end. The channels and the die's west and east margins beside the
# partitions carry no top signal, so they are closed to signal routing. The south margin stays
# open for the main sample pins' short wires into the partitions.
set strip_bottom 0
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tnc_branch"} {
        set box [$inst getBBox]
        lappend partition_boxes [list [$box xMin] [$box xMax]]
        set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
    }
}
set partition_boxes [lsort -integer -index 0 $partition_boxes]
set die [$block getDieArea]
set gaps [list [list [$die xMin] [lindex $partition_boxes 0 0]]]
for {set index 1} {$index < [llength $partition_boxes]} {incr index} {
    lappend gaps [list [lindex $partition_boxes [expr {$index - 1}] 1] [lindex $partition_boxes $index 0]]
}
lappend gaps [list [lindex $partition_boxes end 1] [$die xMax]]
foreach gap $gaps {
    lassign $gap left right
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $left [$die yMin] $right $strip_bottom
    }
}
puts "routing closed in [llength $gaps] gaps beside the partitions, up to [ord::dbu_to_microns $strip_bottom] um"
