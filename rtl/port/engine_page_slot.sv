// One page of a walk for the three thirds, held as two words by word parity.
// A word is read into its half a word ahead of its steps. Each step takes its
// field from the bottom of the half and shifts the new field in at the top,
// so after the word's eight steps the half holds the updated word in its
// original order, ready to be written back.
module engine_page_slot (
    input  logic         clk,

    // read data
    input  logic         capture,
    input  logic         capture_half,
    input  logic [383:0] capture_data,

    // the step at the consuming stage
    input  logic         step,
    input  logic         step_half,
    output logic [47:0]  field,
    input  logic [47:0]  field_next,

    // word to write back
    input  logic         word_half,
    output logic [383:0] word
);

    logic [127:0] halves [2][3];

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            if (capture) begin
                halves[capture_half][k] <= capture_data[128 * k +: 128];
            end
            if (step) begin
                halves[step_half][k] <= {field_next[16 * k +: 16], halves[step_half][k][127:16]};
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            field[16 * k +: 16]  = halves[step_half][k][15:0];
            word[128 * k +: 128] = halves[word_half][k];
        end
    end

endmodule
