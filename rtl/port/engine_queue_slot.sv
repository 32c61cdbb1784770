// Queued POH bytes of the three thirds, a word of eight positions at a time.
// The next word waits in a holding register while the current one is shifted
// out one byte per step.
module engine_queue_slot (
    input  logic         clk,

    // next word, per third
    input  logic [2:0]   capture,
    input  logic [63:0]  capture_data,

    // a step leaves the consuming stage; after its last byte the next word moves in
    input  logic         step,
    input  logic         load,
    output logic [23:0]  received
);

    logic [63:0] next_word    [3];
    logic [63:0] current_word [3];

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            if (capture[k]) begin
                next_word[k] <= capture_data;
            end
            if (step) begin
                if (load) begin
                    current_word[k] <= next_word[k];
                end else begin
                    current_word[k] <= current_word[k] >> 8;
                end
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            received[8 * k +: 8] = current_word[k][7:0];
        end
    end

endmodule
