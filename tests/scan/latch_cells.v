// Models of the ASAP7 clock gates and latches, which the Liberty models leave out

`define CLOCK_GATE(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
    reg enable_latched; \
    always_latch if (!CLK) enable_latched = ENA | SE; \
    assign GCLK = CLK & enable_latched; \
endmodule

`define LATCH_LOW(name) \
module name (input CLK, input D, output Q); \
    reg state; \
    always_latch if (!CLK) state = D; \
    assign Q = state; \
endmodule

`define LATCH_HIGH(name) \
module name (input CLK, input D, output Q); \
    reg state; \
    always_latch if (CLK) state = D; \
    assign Q = state; \
endmodule

`define CELLS(vt) \
`CLOCK_GATE(ICGx1_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx2_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx3_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx4_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx4DC_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx5_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx8DC_ASAP7_75t_``vt) \
`LATCH_LOW(DLLx1_ASAP7_75t_``vt) \
`LATCH_LOW(DLLx2_ASAP7_75t_``vt) \
`LATCH_LOW(DLLx3_ASAP7_75t_``vt) \
`LATCH_HIGH(DHLx1_ASAP7_75t_``vt) \
`LATCH_HIGH(DHLx2_ASAP7_75t_``vt) \
`LATCH_HIGH(DHLx3_ASAP7_75t_``vt)

`CELLS(L)
`CELLS(R)
`CELLS(SL)
