// Register ring slave: ring side, core side and the crossing between them
//
// ring_node runs on ring_clk and ring_access on a gated core clock. They meet
// in a four-phase handshake whose request and acknowledge each pass a two-flop
// synchronizer, while the request and response words are held stable on their
// sending side. Both resets are synchronized into both domains, and the
// synchronizers on clk run on the free clock so that they can wake the gate.
module ring_slave (
    input  logic              clk,
    input  logic              ring_clk,
    input  logic              rst_n,
    input  logic              ring_rst_n,
    input  logic              core_rst_n,
    input  logic              test_mode,
    input  logic              init_done,

    // ring
    input  logic              ring_in_valid,
    input  logic              ring_in_resp,
    input  logic              ring_in_write,
    input  logic              ring_in_err,
    input  logic [19:0]       ring_in_addr,
    input  logic [31:0]       ring_in_data,
    output logic              ring_out_valid,
    output logic              ring_out_resp,
    output logic              ring_out_write,
    output logic              ring_out_err,
    output logic [19:0]       ring_out_addr,
    output logic [31:0]       ring_out_data,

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

    logic        ring_reset_n;
    logic        rst_n_q;
    logic        core_reset_ring_n;
    logic        ring_reset_core_n;
    logic        ring_request;
    logic        core_request;
    logic        core_acknowledge;
    logic        ring_acknowledge;
    logic        core_ready;
    logic        ring_core_ready;
    logic        hold_write;
    logic [19:0] hold_addr;
    logic [31:0] hold_wdata;
    logic        rsp_err;
    logic [31:0] rsp_rdata;
    logic        wake;
    logic        core_clk;

    // resets into both domains
    reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_raw (ring_rst_n),
        .rst_n     (ring_reset_n)
    );

    reset_sync u_core_reset_ring_sync (
        .clk       (ring_clk),
        .rst_n_raw (rst_n),
        .rst_n     (core_reset_ring_n)
    );

    reset_sync u_ring_reset_core_sync (
        .clk       (clk),
        .rst_n_raw (ring_rst_n),
        .rst_n     (ring_reset_core_n)
    );

    // The core side takes its own copy of core_rst_n on the free clock, so
    // that the copy falls while the gate is closed and its hold term opens it.
    (* keep *)
    always_ff @(posedge clk) begin
        rst_n_q <= core_rst_n;
    end

    // handshake synchronizers
    bit_sync u_request_sync (
        .clk (clk),
        .d   (ring_request),
        .q   (core_request)
    );

    bit_sync u_acknowledge_sync (
        .clk (ring_clk),
        .d   (core_acknowledge),
        .q   (ring_acknowledge)
    );

    bit_sync u_ready_sync (
        .clk (ring_clk),
        .d   (core_ready),
        .q   (ring_core_ready)
    );

    ring_node u_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .core_rst_n     (core_reset_ring_n),
        .core_ready     (ring_core_ready),
        .request        (ring_request),
        .acknowledge    (ring_acknowledge),
        .hold_write     (hold_write),
        .hold_addr      (hold_addr),
        .hold_wdata     (hold_wdata),
        .core_err       (rsp_err),
        .core_rdata     (rsp_rdata),
        .ring_in_valid  (ring_in_valid),
        .ring_in_resp   (ring_in_resp),
        .ring_in_write  (ring_in_write),
        .ring_in_err    (ring_in_err),
        .ring_in_addr   (ring_in_addr),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_resp  (ring_out_resp),
        .ring_out_write (ring_out_write),
        .ring_out_err   (ring_out_err),
        .ring_out_addr  (ring_out_addr),
        .ring_out_data  (ring_out_data)
    );

    // core side clock
    clock_gate u_core_clock_gate (
        .clk         (clk),
        .enable      (wake),
        .test_enable (test_mode),
        .gated_clk   (core_clk)
    );

    ring_access u_access (
        .clk          (core_clk),
        .core_rst_n   (rst_n_q),
        .ring_rst_n   (ring_reset_core_n),
        .init_done    (init_done),
        .wake         (wake),
        .request      (core_request),
        .acknowledge  (core_acknowledge),
        .ready        (core_ready),
        .hold_write   (hold_write),
        .hold_addr    (hold_addr),
        .hold_wdata   (hold_wdata),
        .rsp_err      (rsp_err),
        .rsp_rdata    (rsp_rdata),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .reg_req      (reg_req),
        .reg_ack      (reg_ack),
        .reg_err      (reg_err),
        .reg_rdata    (reg_rdata),
        .top_req      (top_req),
        .top_ack      (top_ack),
        .top_err      (top_err),
        .top_rdata    (top_rdata),
        .trace_start  (trace_start),
        .trace_done   (trace_done),
        .trace_rdata  (trace_rdata)
    );

endmodule
