# hold margin at the main sample inputs
# At the top the partition's registers clock up to about 0.3 ns after the top's registers at the
# fast corner, and a top port's rx net has no room beside the partition for a hold buffer, so the
# repair keeps 0.5 ns more hold than the budget on the rx inputs. With 0.35 ns the top still read
# -0.141 ns of hold at fast on them.
set_input_delay {*}[at_mean_arrival clk_dsp] -min -0.5 [get_ports {rx_data[*] rx_valid}]
