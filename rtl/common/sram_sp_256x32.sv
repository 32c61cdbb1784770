// Single-port 256x32 SRAM
module sram_sp_256x32 (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    fakeram7_256x32 u_macro (
        .rd_out  (rdata),
        .wd_in   (wdata),
        .addr_in (addr),
        .we_in   (we),
        .ce_in   (en),
        .clk     (clk)
    );

endmodule
