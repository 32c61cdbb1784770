// Model of the fakeregfile_128x64 macro with plain masked writes
module fakeregfile_128x64 (
    output logic [63:0] rdata_out,
    input  logic [63:0] wdata_in,
    input  logic [6:0]  raddr_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wmask_in,
    input  logic        wen_in,
    input  logic        ren_in,
    input  logic        wclk,
    input  logic        rclk
);

    logic [63:0] mem [128];

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            for (int i = 0; i < 64; i++) begin
                if (wmask_in[i]) begin
                    mem[waddr_in][i] <= wdata_in[i];
                end
            end
        end
    end

    // A read of the word written on the same edge returns its old value.
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

endmodule
