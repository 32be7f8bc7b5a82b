set track 0.48
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Each main sample port stands straight under its partition's own port, and each aux port straight
# above the partition's aux port, so the top adds no wire across the die.
proc port_x {instance pin} {
    set iterm [[[ord::get_db_block] findInst $instance] findITerm $pin]
    set box [$iterm getBBox]
    return [expr {round(([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2 / 0.48) * 0.48}]
}
for {set branch 0} {$branch < 4} {incr branch} {
    foreach {top inner} {rx rx cor cor} {
        place_pin -pin_name ${top}${branch}_valid -layer Metal2 -location [list [port_x u_branch$branch ${inner}_valid] 0] \
            -pin_size {0.24 1.0} -force_to_die_boundary -placed_status
        for {set bit 0} {$bit < 32} {incr bit} {
            place_pin -pin_name "${top}${branch}_data\[$bit\]" -layer Metal2 \
                -location [list [port_x u_branch$branch "${inner}_data\[$bit\]"] 0] \
                -pin_size {0.24 1.0} -force_to_die_boundary -placed_status
        }
    }
    set aux_start [port_x u_branch$branch "aux_data\[0\]"]
    place_row [list "aux${branch}_data*" aux${branch}_valid clk_aux$branch] north $aux_start $track
}

# west edge, in the strip
# The ring, reset, test and scan ports stand near ring_node, tnc_regs and clk_rst_ctrl at the strip's west end.
set west {clk_ring ring_in* ring_in_frame ring_out* ring_out_frame rst_n clk_dsp test_mode scan_en scan_in* scan_out*}
set strip_bottom [expr {$die_height - $::env(STRIP_PIN_SPAN)}]
place_row $west west [expr {round(($strip_bottom + ($::env(STRIP_PIN_SPAN) - [row_length $west 0.42]) / 2) / 0.42) * 0.42}] 0.42
