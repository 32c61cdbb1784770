// Compare pipeline of one port over its three trace macros
//
// A request on the partition's trc pins is registered, reads the line at trc_pos
// in each third that has a byte to compare, and in the next cycle the expected
// byte is picked from the line and compared with the received one. The
// response register then drives trc_rsp three cycles after the request. A macro
// that no compare reads in a cycle is left to the background access (the
// initialization walk or a ring access), which trace_compare schedules.
module top_trace_channel (
    input  logic              clk,
    input  logic              free_clk,
    input  logic              rst_n,
    input  logic              init_done,
    output logic              busy,

    // partition request and response
    input  logic              trc_req,
    input  logic [7:0]        trc_pos,
    input  logic [2:0]        trc_en,
    input  logic [2:0]        trc_kind,
    input  logic [11:0]       trc_index,
    input  logic [23:0]       trc_byte,
    output logic              trc_rsp_valid,
    output logic [2:0]        trc_rsp_match,
    output logic [23:0]       trc_rsp_byte,

    // background access, bit k for third k
    output logic [2:0]        compare_read,
    input  logic [2:0]        background_read,
    input  logic [2:0]        background_write,
    input  logic [7:0]        background_addr,
    input  logic [2:0]        ring_word_index,
    output logic [95:0]       ring_word,

    // macros, third k in slice k
    output logic [2:0]        macro_en,
    output logic [2:0]        macro_we,
    output logic [23:0]       macro_addr,
    input  logic [767:0]      macro_rdata
);

    logic             rst_n_q;

    // request register
    logic             request_valid;
    logic [7:0]       request_pos;
    logic [2:0]       request_kind;
    logic [11:0]      request_index;
    logic [23:0]      request_byte;

    // line register stage
    logic             line_valid;
    logic [2:0]       line_read;
    logic [2:0]       line_kind;
    logic [11:0]      line_index;
    logic [23:0]      line_byte;

    logic [23:0]      expected;
    logic [2:0]       match;

    // The channel's reset copy runs on the free clock, as trace_compare's does.
    (* keep *)
    always_ff @(posedge free_clk) begin
        rst_n_q <= rst_n;
    end

    // A compare reads a third only when that third has a byte to compare, and
    // none is read before the initialization walk has finished.
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            request_valid <= 1'b0;
            compare_read <= '0;
        end else begin
            request_valid <= trc_req;
            compare_read <= trc_en & {3{trc_req & init_done}};
        end
    end

    always_ff @(posedge clk) begin
        request_pos <= trc_pos;
        request_kind <= trc_kind;
        request_index <= trc_index;
        request_byte <= trc_byte;
    end

    // macro access
    for (genvar k = 0; k < 3; k++) begin : third_access
        assign macro_en[k] = compare_read[k] | background_read[k] | background_write[k];
        assign macro_we[k] = background_write[k];
        assign macro_addr[8*k +: 8] = compare_read[k] ? request_pos : background_addr;
    end

    always_ff @(posedge clk) begin
        line_valid <= request_valid;
        line_read <= compare_read;
        line_kind <= request_kind;
        line_index <= request_index;
        line_byte <= request_byte;
    end

    // Bytes 0 to 15 of a line are the path trace and 16 to 31 the TC trace,
    // so the word is {kind, index[3:2]} and the byte index[1:0]. A third with
    // no compare lends its word select to the ring read.
    for (genvar k = 0; k < 3; k++) begin : third_compare
        logic [2:0] word_index;

        assign word_index = line_read[k] ? {line_kind[k], line_index[4*k+3 -: 2]} : ring_word_index;
        assign ring_word[32*k +: 32] = macro_rdata[256*k + 32*word_index +: 32];
        assign expected[8*k +: 8] = ring_word[32*k + 8*line_index[4*k+1 -: 2] +: 8];
        assign match[k] = line_read[k] & (expected[8*k +: 8] == line_byte[8*k +: 8]);
    end

    // response register
    always_ff @(posedge clk) begin
        trc_rsp_valid <= line_valid;
        trc_rsp_match <= match;
        trc_rsp_byte <= expected & {{8{line_read[2]}}, {8{line_read[1]}}, {8{line_read[0]}}};
    end

    assign busy = request_valid | line_valid | trc_rsp_valid;

endmodule
