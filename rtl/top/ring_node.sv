// Ring side of the register ring slave
//
// Every frame on ring_in is passed to ring_out one ring cycle later unless the
// node takes it or answers it. A request is taken while the node is idle and
// the core side is ready, and it is then held for the core side with request
// raised until acknowledge follows. A request that finds the core side not
// ready is answered at once with an error, and one that finds the node busy
// is forwarded, which the master takes as retry.
module ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        core_rst_n,
    input  logic        core_ready,

    // four-phase handshake with the core side
    output logic        request,
    input  logic        acknowledge,
    output logic        hold_write,
    output logic [19:0] hold_addr,
    output logic [31:0] hold_wdata,
    input  logic        core_err,
    input  logic [31:0] core_rdata,

    // ring
    input  logic        ring_in_valid,
    input  logic        ring_in_resp,
    input  logic        ring_in_write,
    input  logic        ring_in_err,
    input  logic [19:0] ring_in_addr,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic        ring_out_resp,
    output logic        ring_out_write,
    output logic        ring_out_err,
    output logic [19:0] ring_out_addr,
    output logic [31:0] ring_out_data
);

    logic        busy;
    logic        answer_err;
    logic [31:0] answer_rdata;

    logic in_request;
    logic idle;
    logic core_side_ready;
    logic take;
    logic refuse;
    logic answer;

    // A new request is taken only once acknowledge has fallen, so that the
    // acknowledge of the last transfer is never taken for its answer.
    assign in_request = ring_in_valid & ~ring_in_resp;
    assign idle = ~busy & ~acknowledge;
    assign core_side_ready = core_ready & core_rst_n;
    assign take = in_request & idle & core_side_ready;
    assign refuse = in_request & idle & ~core_side_ready;
    assign answer = busy & ~request & ~ring_in_valid;

    // transfer state
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            busy <= 1'b0;
            request <= 1'b0;
        end else begin
            if (take) begin
                busy <= 1'b1;
            end else if (answer) begin
                busy <= 1'b0;
            end

            if (take) begin
                request <= 1'b1;
            end else if (acknowledge | ~core_rst_n) begin
                request <= 1'b0;
            end
        end
    end

    // held request
    always_ff @(posedge ring_clk) begin
        if (take) begin
            hold_write <= ring_in_write;
            hold_addr <= ring_in_addr;
            hold_wdata <= ring_in_data;
        end
    end

    // A core reset turns every response not yet sent into an error, because
    // the state that the access touched is cleared.
    always_ff @(posedge ring_clk) begin
        if (busy & ~core_rst_n) begin
            answer_err <= 1'b1;
            answer_rdata <= '0;
        end else if (request & acknowledge) begin
            answer_err <= core_err;
            answer_rdata <= core_rdata;
        end
    end

    // output frame
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= (ring_in_valid & ~take) | answer;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (answer) begin
            ring_out_resp <= 1'b1;
            ring_out_write <= hold_write;
            ring_out_err <= answer_err;
            ring_out_addr <= hold_addr;
            ring_out_data <= hold_write ? hold_wdata : answer_rdata;
        end else if (refuse) begin
            ring_out_resp <= 1'b1;
            ring_out_write <= ring_in_write;
            ring_out_err <= 1'b1;
            ring_out_addr <= ring_in_addr;
            ring_out_data <= ring_in_write ? ring_in_data : '0;
        end else begin
            ring_out_resp <= ring_in_resp;
            ring_out_write <= ring_in_write;
            ring_out_err <= ring_in_err;
            ring_out_addr <= ring_in_addr;
            ring_out_data <= ring_in_data;
        end
    end

endmodule
