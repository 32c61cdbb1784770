// Core side of the register ring slave
//
// A raised request is copied from the ring side's held registers and decoded
// into one access: a top register through defect_summary, a partition register
// through reg_*, or a trace line through trace_compare. When its answer is
// back the result is held in rsp_* and acknowledge is raised until request
// falls. After either reset the side stays not ready, so that the ring side
// refuses every request, until an access still in flight has finished and
// request has fallen.
module ring_access (
    input  logic              clk,
    input  logic              core_rst_n,
    input  logic              ring_rst_n,
    input  logic              init_done,
    output logic              wake,

    // four-phase handshake with the ring side
    input  logic              request,
    output logic              acknowledge,
    output logic              ready,
    input  logic              hold_write,
    input  logic [19:0]       hold_addr,
    input  logic [31:0]       hold_wdata,
    output logic              rsp_err,
    output logic [31:0]       rsp_rdata,

    // the access being served
    output logic              access_write,
    output logic [17:0]       access_addr,
    output logic [31:0]       access_wdata,

    // partition register ports
    output logic [3:0]        reg_req,
    input  logic [3:0]        reg_ack,
    input  logic [3:0]        reg_err,
    input  logic [127:0]      reg_rdata,

    // top registers
    output logic              top_req,
    input  logic              top_ack,
    input  logic              top_err,
    input  logic [31:0]       top_rdata,

    // trace lines
    output logic              trace_start,
    input  logic              trace_done,
    input  logic [31:0]       trace_rdata
);

    logic         issue;
    logic         waiting;
    logic [1:0]   access_region;
    logic [3:0]   port_ack;
    logic [3:0]   port_err;
    logic [127:0] port_rdata;

    logic         hold;
    logic         idle;
    logic         start;
    logic [1:0]   port;
    logic         to_top;
    logic         to_port;
    logic         to_trace;
    logic         target_valid;
    logic         answered;
    logic         finish;
    logic         result_err;
    logic [31:0]  result_rdata;

    assign hold = ~core_rst_n | ~ring_rst_n;
    assign idle = ~issue & ~waiting;
    assign start = ready & request & ~acknowledge & idle;

    // address map
    assign port = access_addr[17:16];
    assign to_top = (access_region == 2'd0) & (port == 2'd0);
    assign to_port = access_region == 2'd1;
    assign to_trace = (access_region == 2'd2) & (access_addr[15:14] != 2'd3) & (access_addr[2:0] == 3'd0);
    assign target_valid = to_top | to_port | to_trace;

    // answer of the target
    always_comb begin
        if (to_top) begin
            answered = top_ack;
            result_err = top_err;
            result_rdata = top_rdata;
        end else if (to_trace) begin
            answered = trace_done;
            result_err = 1'b0;
            result_rdata = trace_rdata;
        end else begin
            answered = port_ack[port];
            result_err = port_err[port];
            result_rdata = port_rdata[32*port +: 32];
        end
    end

    assign finish = (issue & ~target_valid) | (waiting & answered);

    // partition answers, registered beside the boundary
    always_ff @(posedge clk) begin
        port_ack <= reg_ack;
        port_err <= reg_err;
        port_rdata <= reg_rdata;
    end

    // access engine
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            issue <= 1'b0;
            waiting <= 1'b0;
            reg_req <= '0;
            top_req <= 1'b0;
            trace_start <= 1'b0;
        end else begin
            issue <= start;

            if (issue & target_valid) begin
                waiting <= 1'b1;
            end else if (finish) begin
                waiting <= 1'b0;
            end

            reg_req <= {4{issue & to_port}} & (4'b0001 << port);
            top_req <= issue & to_top;
            trace_start <= issue & to_trace;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            access_write <= hold_write;
            access_region <= hold_addr[19:18];
            access_addr <= hold_addr[17:0];
            access_wdata <= hold_wdata;
        end
    end

    // An undefined address is refused in the issue cycle.
    always_ff @(posedge clk) begin
        if (finish) begin
            rsp_err <= issue | result_err;
            rsp_rdata <= issue ? '0 : result_rdata;
        end
    end

    // handshake end
    always_ff @(posedge clk) begin
        if (hold) begin
            ready <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            // Ready also waits for request to fall, so that a request which
            // the ring side dropped in its own reset is never served.
            if (init_done & idle & ~request) begin
                ready <= 1'b1;
            end

            // An access still running after a ring reset finishes with ready
            // low and raises no acknowledge, so the ring side refuses new
            // requests until then and never sees its result.
            if (finish & ready) begin
                acknowledge <= 1'b1;
            end else if (~request) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // An access in progress always has request high and acknowledge low, or
    // ready low after a ring reset, so the engine state needs no term here.
    assign wake = hold | ~ready | (request ^ acknowledge);

endmodule
