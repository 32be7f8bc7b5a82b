source flow/scripts/load.tcl
load_stage 5_pdn.odb
set density $::env(PLACE_DENSITY)
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]

# first placement
# The initial placement alone orders the chains by location; the full placement follows with them stitched.
global_placement -density $density -skip_nesterov_place

# scan chains
# One chain for each clock domain, stitched in the order the flops now stand. The tool names its
# own chain ports, so each chain is moved onto the RTL's scan_in[i] and scan_out[i] of its domain
# (SCAN_CHAINS) and the tool's ports are removed.
set_dft_config -clock_mixing no_mix -max_length 100000 \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "chain_scan_in_{}" \
    -scan_out_name_pattern "chain_scan_out_{}"
report_dft_plan -verbose
execute_dft_plan

proc clock_port_of {iterm} {
    for {set step 0} {$step < 20} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm [expr {[string match *gcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc move_port {from to} {
    set net [$from getNet]
    $from disconnect
    odb::dbBTerm_destroy $from
    join_port $net $to
}

proc join_port {net to} {
    set old [$to getNet]
    if {$old ne "NULL"} {
        $to disconnect
        # the RTL ties unstitched scan outputs low
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $to connect $net
}

proc chain_end_net {first} {
    set flop $first
    for {set step 0} {$step < 100000} {incr step} {
        set net [[$flop findITerm Q] getNet]
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $net
        }
        set flop $next
    }
    error "chain from [$first getName] does not end"
}

set block [ord::get_db_block]
set chain_bits [dict create]
foreach item $::env(SCAN_CHAINS) {
    lassign [split $item :] clock bit
    dict set chain_bits $clock $bit
}
foreach bterm [$block getBTerms] {
    if {![regexp {^chain_scan_in_(\d+)$} [$bterm getName] -> index]} {
        continue
    }
    set first ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set first [$iterm getInst]
        }
    }
    set clock [clock_port_of [$first findITerm CLK]]
    if {![dict exists $chain_bits $clock]} {
        error "chain $index runs on $clock, which has no scan port"
    }
    set bit [dict get $chain_bits $clock]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    foreach chain [[$block getDft] getScanChains] {
        if {[$chain getName] eq "chain_$index"} {
            $chain setScanIn $scan_in
            $chain setScanOut $scan_out
        }
    }
    move_port $bterm $scan_in
    # When the chain's last flop drives an output port, the tool makes that port the chain's end
    # and adds no port of its own; scan_out then joins the last flop's output net.
    set chain_out [$block findBTerm chain_scan_out_$index]
    if {$chain_out ne "NULL"} {
        move_port $chain_out $scan_out
    } else {
        join_port [chain_end_net $first] $scan_out
    }
    puts "chain $index on $clock: scan_in\[$bit\] to scan_out\[$bit\]"
}

# chain ends
# A chain must not end on a synchronizer's first stage (the wrappers' meta registers): the flop
# nearest the end that is not one moves to the end of the chain.
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set end_net [$bterm getNet]
    set walked {}
    set flop [scan_driver $end_net]
    while {$flop ne "" && [[$flop getMaster] getName] ne "sg13g2_tielo" && [string match */meta* [$flop getName]]} {
        lappend walked $flop
        set flop [scan_driver [[$flop findITerm SCD] getNet]]
    }
    if {![llength $walked] || $flop eq ""} {
        continue
    }
    set successor [lindex $walked end]
    set flop_in [[$flop findITerm SCD] getNet]
    set flop_out [[$flop findITerm Q] getNet]
    [$successor findITerm SCD] disconnect
    [$successor findITerm SCD] connect $flop_in
    [$flop findITerm SCD] disconnect
    [$flop findITerm SCD] connect $end_net
    $bterm connect $flop_out
    puts "[$bterm getName]: [$flop getName] moved to the end of the chain, after [[lindex $walked 0] getName]"
}

level_hook place_ports
level_hook reset_tree

# placement with the chains
# PLACE_ROUTE_ADJUSTMENTS, where a level sets them, give the placer's congestion estimate the room
# that detailed routing really has (Metal2, Metal3 and the layers above), so that it spreads the
# crowded units, up to a local density of PLACE_MAX_DENSITY.
set routability {}
if {$::env(PLACE_ROUTE_ADJUSTMENTS) ne ""} {
    lassign $::env(PLACE_ROUTE_ADJUSTMENTS) metal2 metal3 upper
    set_global_routing_layer_adjustment Metal2 $metal2
    set_global_routing_layer_adjustment Metal3 $metal3
    set_global_routing_layer_adjustment Metal4-Metal5 $upper
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set routability [list -routability_max_density $::env(PLACE_MAX_DENSITY)]
}
global_placement -density $density -routability_driven -skip_initial_place {*}$routability {*}$timing_driven

# The reset trees' buffers are kept only through global placement, whose timing-driven repair
# would remove them; a kept buffer's input takes no repair buffer (RSZ-3006), so later repair may
# size the tree's buffers and buffer its nets.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match reset_tree_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

save_stage 6_place_global.odb

# electrical repair and legal rows
# The detailed placer takes a part-density blockage for a full one, so these become soft here;
# global placement has already kept their areas to the density.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        $blockage setSoft
    }
}
# A buffer of drive 4 meets the kit's 300 fF limit with about 1,270 um of wire at slow (0.235 fF/um
# fitted), so no wire is left longer than 1,000 um, which keeps room for the loads' pins.
estimate_parasitics -placement
repair_design -max_wire_length 1000
detailed_placement

# setup repair
# The top is placed without timing, since its placer stops in the timing loop, so the solver's
# control nets come out long; sizing and buffering here is what the timing-driven placer does
# for the branch.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
global_connect
check_placement -verbose
report_design_area
save_stage 6_place.odb
