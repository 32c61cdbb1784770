// Model of the fakeram_256x64 macro with plain writes
module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [63:0] wd_in,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic        ce_in,
    input  logic        clk
);

    logic [63:0] mem [256];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end else begin
                rd_out <= mem[addr_in];
            end
        end
    end

endmodule
