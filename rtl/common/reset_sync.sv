// Active-low reset, asserted and released on clk
module reset_sync (
    input  logic clk,
    input  logic rst_n_raw,
    output logic rst_n
);

    // The raw reset enters only the first D input, because the scan flops have no asynchronous reset.
    logic [1:0] sync_stage;

    always_ff @(posedge clk) begin
        sync_stage <= {sync_stage[0], rst_n_raw};
    end

    assign rst_n = sync_stage[1];

endmodule
