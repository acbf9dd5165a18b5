`ifndef DDC_CONFIG_VH
`define DDC_CONFIG_VH

// derivative filter length, odd, 5 to 13
`ifndef DDC_TAPS
`define DDC_TAPS 5
`endif

`endif
