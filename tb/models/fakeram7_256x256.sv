// Model of the fakeram7_256x256 macro with plain writes
module fakeram7_256x256 (
    output logic [255:0] rd_out,
    input  logic [255:0] wd_in,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic         ce_in,
    input  logic         clk
);

    logic [255:0] mem [256];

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
