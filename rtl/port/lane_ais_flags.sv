// Next and active path AIS flags of the 768 slots, held as 96 groups of eight.
// The engine writes the next flags one position of each third at a time, and
// the lane copies all of them to the active flags when a good frame starts,
// unless a row 4 walk is still running. The lane reads the eight active flags
// of one group per cycle. Reset clears the active flags, and the
// initialization walk that follows it clears the next flags before any frame
// can copy them.
module lane_ais_flags (
    input  logic       clk,
    input  logic       rst,

    input  logic       init_active,
    input  logic [7:0] init_addr,

    input  logic [2:0] write_enable,
    input  logic [7:0] write_position,
    input  logic [2:0] write_value,

    input  logic       copy,

    input  logic [6:0] lookup_group,
    output logic [7:0] lookup_flags
);

    logic [7:0] next_flags   [96];
    logic [7:0] active_flags [96];

    // write port, with the walk in place of the engine
    logic [2:0] enable;
    logic [7:0] position;
    logic [2:0] value;

    assign enable   = init_active ? 3'b111 : write_enable;
    assign position = init_active ? init_addr : write_position;
    assign value    = init_active ? 3'b000 : write_value;

    // slot 256k + p is flag p[2:0] of group 32k + p[7:3]
    always_ff @(posedge clk) begin
        for (int g = 0; g < 96; g++) begin
            for (int l = 0; l < 8; l++) begin
                if (enable[g / 32] && position == 8'((g % 32) * 8 + l)) begin
                    next_flags[g][l] <= value[g / 32];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int g = 0; g < 96; g++) begin
                active_flags[g] <= 8'd0;
            end
        end else if (copy) begin
            for (int g = 0; g < 96; g++) begin
                active_flags[g] <= next_flags[g];
            end
        end
    end

    assign lookup_flags = active_flags[lookup_group];

endmodule
