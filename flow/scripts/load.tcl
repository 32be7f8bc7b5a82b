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
