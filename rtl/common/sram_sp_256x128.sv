// Single-port 256x128 SRAM
module sram_sp_256x128 (
    input  logic         clk,
    input  logic         en,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata
);

    fakeram_256x128 u_macro (
        .rd_out  (rdata),
        .wd_in   (wdata),
        .addr_in (addr),
        .we_in   (we),
        .ce_in   (en),
        .clk     (clk)
    );

endmodule
