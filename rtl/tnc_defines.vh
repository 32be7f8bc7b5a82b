`ifndef TNC_DEFINES_VH
`define TNC_DEFINES_VH

`define TNC_TAPS 8

`endif
