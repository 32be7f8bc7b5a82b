set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners {slow fast}
set corner_scales {slow 1.12 typ 1.0 fast 0.88}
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
    set_wire_parasitics
}

# wire parasitics
# Each level's wire values are fitted to its own extraction (fit_layer_rc.py), because the kit's
# estimates read long strip wires about half as heavy as extraction does. Each corner scales the
# capacitance as sign-off's extraction does for this kit, 1.12 at slow and 0.88 at fast.
proc set_wire_parasitics {} {
    source flow/$::level/layer_rc.tcl
    foreach corner $::corners {
        set scale [dict get $::corner_scales $corner]
        dict for {layer values} $::layer_rc {
            lassign $values resistance capacitance
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        # pin stubs on Metal1 take Metal2's values, since no net is routed there
        lassign [dict get $::layer_rc Metal2] resistance capacitance
        set_layer_rc -corner $corner -layer Metal1 -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        dict for {cut resistance} $::via_rc {
            set_layer_rc -corner $corner -via $cut -resistance $resistance
        }
        lassign $::wire_rc resistance capacitance
        set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
}

proc load_stage {odb} {
    read_db $::out/$odb
    read_libraries
    read_constraints
}

# Sign-off extracts with the kit's via resistances and reads capacitance 12% high at slow and 12% low
# at fast ("signoff help timing", corners and parasitics). The via resistances do not change this
# kit's extraction and are set only to extract as sign-off does. The extraction is written once at
# nominal and read with its capacitance unit scaled for each loaded corner.
proc read_extracted_parasitics {spef} {
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_corner_parasitics $spef
}

proc read_corner_parasitics {spef} {
    set input [open $spef]
    set text [read $input]
    close $input
    foreach corner $::corners {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $::corner_scales $corner] PF" corner_text]} {
            error "$spef has no capacitance unit of 1 PF to scale"
        }
        set scaled [file rootname $spef].$corner.spef
        set output [open $scaled w]
        puts -nonewline $output $corner_text
        close $output
        read_spef -corner $corner $scaled
    }

    # The port budgets count from the mean clock arrival as the SDC finds it when read, so it is read
    # again on the extracted wires, as sign-off reads it.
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
