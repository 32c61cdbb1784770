// Synchronizer for one asynchronous bit
module bit_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic [STAGES-1:0] sync_stage;

    always_ff @(posedge clk) begin
        sync_stage <= {sync_stage[STAGES-2:0], d};
    end

    assign q = sync_stage[STAGES-1];

endmodule
