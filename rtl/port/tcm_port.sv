// One STS-768 port: lane rewrite, B3 parity, overhead engine, tandem connection and counters
module tcm_port #(
    parameter int ACC_PATHS = 48
) (
    input  logic        clk,
    input  logic        rst_n,

    // ingress lanes from the pointer processor
    input  logic        ing_valid,
    input  logic        ing_sof,
    input  logic        ing_toh,
    input  logic        ing_poh,
    input  logic [63:0] ing_data,

    // egress lanes to the time-slot interchange
    output logic        egr_valid,
    output logic        egr_sof,
    output logic        egr_toh,
    output logic        egr_poh,
    output logic [63:0] egr_data,

    // frame sync and one-second tick, pipelined by the top
    input  logic        fsync,
    input  logic        sec_tick,

    // register port from the top
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic        reg_err,
    output logic [31:0] reg_rdata,

    // trace compare requests to the top, one slot per third
    output logic        trc_req,
    output logic [7:0]  trc_pos,
    output logic [2:0]  trc_en,
    output logic [2:0]  trc_kind,
    output logic [11:0] trc_index,
    output logic [23:0] trc_byte,
    input  logic        trc_rsp_valid,
    input  logic [2:0]  trc_rsp_match,
    input  logic [23:0] trc_rsp_byte,

    // defect changes to the defect summary
    output logic        dfc_valid,
    output logic [15:0] dfc_up,
    output logic [15:0] dfc_down,
    output logic        dfc_frame,

    // scan
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

endmodule
