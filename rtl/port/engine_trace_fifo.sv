// Trace compare answers waiting for their walk step. Answers come back a fixed
// time after the request, but the walk may have held since, so they queue here
// in request order and the step at the late stage takes the oldest one. With
// an empty queue the answer arriving in that cycle is passed straight through.
module engine_trace_fifo #(
    parameter int WIDTH = 9
) (
    input  logic             clk,
    input  logic             rst,

    input  logic             arrive,
    input  logic [WIDTH-1:0] arrive_data,

    input  logic             take,
    output logic [WIDTH-1:0] head,
    output logic             waiting
);

    // At most one answer per step between the request and the late stage
    // (five steps) can be waiting, so eight entries leave room.
    localparam int DEPTH = 8;

    logic [WIDTH-1:0] entries [DEPTH];
    logic [2:0]       read_index;
    logic [2:0]       write_index;
    logic [3:0]       count;
    logic             empty;
    logic             push;
    logic             pop;

    assign empty   = count == 4'd0;
    assign head    = empty ? arrive_data : entries[read_index];
    assign push    = arrive & !(take & empty);
    assign pop     = take & !empty;
    assign waiting = !empty;

    always_ff @(posedge clk) begin
        if (push) begin
            entries[write_index] <= arrive_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_index  <= '0;
            write_index <= '0;
            count       <= '0;
        end else begin
            if (push) begin
                write_index <= write_index + 3'd1;
            end
            if (pop) begin
                read_index <= read_index + 3'd1;
            end
            count <= count + {3'd0, push} - {3'd0, pop};
        end
    end

    // Checks wait until the reset has been high at two edges in a row:
    // gate-level runs start every register at a random value, the reset
    // synchronizer's too, so at the first edges the reset can read high
    // once and then low while the state is still random. The initial values
    // are for simulation; only the checks read these registers.
    logic rst_before = 1'b0;
    logic checks_on = 1'b0;
    always_ff @(posedge clk) begin
        rst_before <= rst;
        if (rst && rst_before) begin
            checks_on <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst && checks_on) begin
            assert (!(take && empty && !arrive));
            assert (!(push && !pop && count == 4'(DEPTH)));
        end
    end

endmodule
