# port buffers
# Every top port but the clocks gets a buffer ahead of the full placement, so that it is placed with
# the rest. The rx and cor pins stand a few microns from the partitions' own south pins, whose port
# buffers sit inside the partitions, so no top cell goes on those nets (design review R-16).
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0
        || [string match clk_* $name] || [string match rx* $name] || [string match cor* $name]} {
        continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
}
puts "port buffers: $port_buffers"
