set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER)]
}

proc read_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        set tag [string toupper $corner]
        read_liberty -corner $corner $::env(STDCELL_$tag)
        foreach lib $::env(ADDITIONAL_${tag}_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_constraints {} {
    read_sdc constraints/$::level.func.sdc
    source $::platform/setRC.tcl
}

proc load_stage {odb} {
    read_db $::out/$odb
    read_libraries
    read_constraints
}

proc save_stage {odb} {
    write_db $::out/$odb
}

# A level's own steps within a stage, where it has them.
proc level_hook {name} {
    set script flow/$::level/$name.tcl
    if {[file exists $script]} {
        uplevel #0 [list source $script]
    }
}

# Legal rows for every cell; where the legalizer fails, the cells that it left off the site grid
# are listed with their nets before the stage stops.
proc legalize {} {
    if {![catch {detailed_placement} message]} {
        return
    }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set listed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {([$core yMin] - $y) % 3780 == 0 && ([$core xMin] - $x) % 480 == 0} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        puts [format "off the grid: %s at %.2f %.2f on %s" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $nets]
        if {[incr listed] >= 40} {
            break
        }
    }
    error $message
}
