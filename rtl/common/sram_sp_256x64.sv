// Single-port 256x64 SRAM
module sram_sp_256x64 (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    fakeram_256x64 u_macro (
        .rd_out  (rdata),
        .wd_in   (wdata),
        .addr_in (addr),
        .we_in   (we),
        .ce_in   (en),
        .clk     (clk)
    );

endmodule
