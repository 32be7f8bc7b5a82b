# port buffers
# Every port that switches gets a buffer ahead of the full placement, so that the buffers are placed
# with the rest. Added in the ECO instead, 136 of them crowded the pin rows and incremental global
# routing stopped (GRT-0232). The clock ports and the inputs held by case analysis are left out.
buffer_ports -buffer_cell sg13g2_buf_4
