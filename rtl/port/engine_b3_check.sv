// B3 check of one position for the three thirds. The path BIP-8 is the slot's
// own partial, the XOR of the three partials for an STS-3c head in third 0, or
// the accumulator entry for an STS-Nc head. Two steps later each third gives
// its count of differing bits, zero where no check is made.
module engine_b3_check (
    input  logic        clk,
    input  logic        advance,

    input  logic [23:0] partial,
    input  logic [23:0] received,
    input  logic [23:0] accumulated,
    input  logic        merge,
    input  logic [2:0]  check,
    input  logic [2:0]  from_accumulator,

    output logic [11:0] violations
);

    function automatic logic [3:0] ones(input logic [7:0] value);
        logic [3:0] sum;
        sum = 4'd0;
        for (int b = 0; b < 8; b++) begin
            sum = sum + {3'd0, value[b]};
        end
        return sum;
    endfunction

    // merge
    logic [23:0] own;

    assign own[7:0]  = merge ? partial[7:0] ^ partial[15:8] ^ partial[23:16] : partial[7:0];
    assign own[23:8] = partial[23:8];

    // The accumulator entry is read through the bank's index mux in the
    // previous stage, so it is registered before the compare.
    logic [23:0] own_late;
    logic [23:0] received_late;
    logic [23:0] accumulated_late;
    logic [2:0]  check_late;
    logic [2:0]  from_accumulator_late;

    always_ff @(posedge clk) begin
        if (advance) begin
            own_late              <= own;
            received_late         <= received;
            accumulated_late      <= accumulated;
            check_late            <= check;
            from_accumulator_late <= from_accumulator;
        end
    end

    // compare
    always_ff @(posedge clk) begin
        if (advance) begin
            for (int k = 0; k < 3; k++) begin
                logic [7:0] bip;
                bip = from_accumulator_late[k] ? accumulated_late[8 * k +: 8] : own_late[8 * k +: 8];
                if (check_late[k]) begin
                    violations[4 * k +: 4] <= ones(bip ^ received_late[8 * k +: 8]);
                end else begin
                    violations[4 * k +: 4] <= 4'd0;
                end
            end
        end
    end

endmodule
