# The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs' -55 C view.
set corner_views {
    slow {cells slow_1p08V_125C srams slow_1p08V_125C}
    typ {cells typ_1p20V_25C srams typ_1p20V_25C}
    fast {cells fast_1p32V_m40C srams fast_1p32V_m55C}
}

# Liberty of one corner: standard cells, SRAMs and, where the partition is a macro, its view.
proc read_corner_libraries {corner partition} {
    if {![dict exists $::corner_views $corner]} {
        error "corner $corner is not one of [dict keys $::corner_views]"
    }
    set files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $::corner_views $corner cells].lib]
    foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
        lappend files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $::corner_views $corner srams].lib
    }
    if {$partition} {
        lappend files $::env(HANDOFF_BRANCH_VIEWS)/tnc_branch_$corner.lib
    }
    foreach file $files {
        if {![file readable $file]} {
            error "no Liberty $file"
        }
        read_liberty $file
    }
}
