// J1 path trace of one slot. In the early stage the received byte takes its
// index in the 16-byte trace (a byte with bit 1 set is byte 0) and is sent for
// compare. Five steps later the compare answer is folded into the trace
// mismatch, and at byte 15 the trace decides the TIM-P integration.
module engine_j1_unit (
    input  logic        clk,
    input  logic        advance,

    // early stage
    input  logic        active,
    input  logic        trace_start,
    input  logic [15:0] trace,
    output logic [15:0] trace_next,
    output logic        request,
    output logic [3:0]  request_index,

    // late stage
    input  logic        match,
    input  logic [15:0] path,
    output logic [15:0] path_next
);

    localparam int LATE = 5;

    // path page bits
    localparam int TIM      = 3;
    localparam int MISMATCH = 5;
    localparam int COUNT    = 6;

    // byte index
    logic [3:0] byte_index;
    logic       first;
    logic       last;

    assign byte_index = trace_start ? 4'd0 : trace[3:0];
    assign first      = byte_index == 4'd0;
    assign last       = byte_index == 4'd15;

    always_comb begin
        trace_next = trace;
        if (!active || last) begin
            trace_next[3:0] = 4'd0;
        end else begin
            trace_next[3:0] = byte_index + 4'd1;
        end
    end

    assign request       = active;
    assign request_index = byte_index;

    // carried to the late stage
    logic [2:0] carry [LATE];

    always_ff @(posedge clk) begin
        if (advance) begin
            carry[0] <= {active, first, last};
            for (int i = 1; i < LATE; i++) begin
                carry[i] <= carry[i-1];
            end
        end
    end

    logic late_active;
    logic late_first;
    logic late_last;

    assign late_active = carry[LATE-1][2];
    assign late_first  = carry[LATE-1][1];
    assign late_last   = carry[LATE-1][0];

    // trace mismatch and TIM-P
    logic       mismatch;
    logic [1:0] count;

    assign mismatch = (path[MISMATCH] & !late_first) | !match;
    assign count    = path[COUNT +: 2];

    always_comb begin
        path_next = path;
        if (!late_active) begin
            path_next[TIM]          = 1'b0;
            path_next[MISMATCH]     = 1'b0;
            path_next[COUNT +: 2]   = 2'd0;
        end else if (late_last) begin
            path_next[MISMATCH] = 1'b0;
            if (mismatch == path[TIM]) begin
                path_next[COUNT +: 2] = 2'd0;
            end else if (count == 2'd2) begin
                path_next[TIM]        = mismatch;
                path_next[COUNT +: 2] = 2'd0;
            end else begin
                path_next[COUNT +: 2] = count + 2'd1;
            end
        end else begin
            path_next[MISMATCH] = mismatch;
        end
    end

endmodule
