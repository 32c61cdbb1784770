// Accumulator bank that merges the B3 partials of STS-Nc paths.
// Each entry is an 8-bit register that takes the XOR of up to three additions
// in one cycle, also when they name the same entry, so a fully concatenated
// port can add one partial per third on every walk step. A clear in the same
// cycle as additions leaves just the additions.
module b3_accumulators #(
    parameter int ACC_PATHS = 48
) (
    input  logic        clk,

    input  logic        clear,
    input  logic [2:0]  add_enable,
    input  logic [20:0] add_index,
    input  logic [23:0] add_data,

    input  logic [20:0] read_index,
    output logic [23:0] read_data
);

    logic [7:0] entries [ACC_PATHS];

    // Every entry forms its own sum from three index compares, so the
    // path is a 7-bit compare, an AND and a four-input XOR.
    always_ff @(posedge clk) begin
        for (int e = 0; e < ACC_PATHS; e++) begin
            logic [7:0] sum;
            sum = clear ? 8'd0 : entries[e];
            for (int k = 0; k < 3; k++) begin
                if (add_enable[k] && add_index[7 * k +: 7] == 7'(e)) begin
                    sum = sum ^ add_data[8 * k +: 8];
                end
            end
            entries[e] <= sum;
        end
    end

    // An index beyond the bank reads zero, from a bank padded to 128.
    logic [7:0] padded [128];

    always_comb begin
        for (int e = 0; e < 128; e++) begin
            padded[e] = (e < ACC_PATHS) ? entries[e % ACC_PATHS] : 8'd0;
        end
    end

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            read_data[8 * k +: 8] = padded[read_index[7 * k +: 7]];
        end
    end

endmodule
