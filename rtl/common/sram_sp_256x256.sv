// Single-port 256x256 SRAM
module sram_sp_256x256 (
    input  logic         clk,
    input  logic         en,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [255:0] wdata,
    output logic [255:0] rdata
);

    fakeram7_256x256 u_macro (
        .rd_out  (rdata),
        .wd_in   (wdata),
        .addr_in (addr),
        .we_in   (we),
        .ce_in   (en),
        .clk     (clk)
    );

endmodule
