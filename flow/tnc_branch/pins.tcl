set track 0.48

# north edge, in the west gap
# From west to east: the aux interface, reset and test, run and status, clk_dsp, taps and delay,
# and the solver port nearest the banks.
set stack_x 1e9
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        set stack_x [expr {min($stack_x, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
    }
}
set north {
    aux_data* aux_valid clk_aux
    rst_n test_mode scan_en scan_in* scan_out*
    run stopped ready cfg_updates* sts_late sts_overflow
    clk_dsp
    dly_int* dly_mu* dly_load tap_we tap_index* tap_data* tap_commit
    sol_block sol_delay* sol_mu* sol_rd_en sol_rd_addr* sol_rd_data*
}
set margin $::env(CORE_MARGIN)
set length [row_length $north $track]
set start [expr {round((($margin + $stack_x - $length) / 2) / $track) * $track}]
place_row $north north $start $track

# south edge, west of the lower bank
# The main sample path runs straight through cancel_out, so each rx bit stands beside its cor bit.
set south {}
foreach kind {valid} {
    lappend south rx_$kind cor_$kind
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend south "rx_data\\\[$bit\\\]" "cor_data\\\[$bit\\\]"
}
set span [expr {$stack_x - $::env(MACRO_HALO) - $margin}]
set pitch [expr {floor($span / [llength $south] / $track) * $track}]
set pitch [expr {min($pitch, 4 * $track)}]
set start [expr {round((($margin + $stack_x - $::env(MACRO_HALO) - [row_length $south $pitch]) / 2) / $track) * $track}]
place_row $south south $start $pitch
