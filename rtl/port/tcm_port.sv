// One STS-768 port: lane rewrite, B3 parity, overhead engine, tandem connection and counters
module tcm_port #(
    // The first synthesis counted 55,000 cells a partition at 48 entries, so
    // we take the smallest bank the specification allows.
    parameter int ACC_PATHS = 24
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

    // Clock root and reset
    logic clk_gated;
    logic rst;
    logic lane_busy;
    logic engine_busy;
    logic counters_busy;
    logic regs_busy;
    logic init_active;
    logic [7:0] init_addr;
    logic init_done;

    port_clock #(
        .BUSY_WIDTH (6)
    ) u_clock (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .ing_valid (ing_valid),
        .fsync     (fsync),
        .sec_tick  (sec_tick),
        .reg_req   (reg_req),
        .busy      ({lane_busy, engine_busy, counters_busy, regs_busy, !init_done, dfc_frame}),
        .clk_gated (clk_gated),
        .rst       (rst)
    );

    // Lane
    logic         ev_malformed;
    logic         ev_missing;
    logic [2:0]   lane_ctx_claim;
    logic         lane_ctx_en;
    logic         lane_ctx_we;
    logic [1:0]   lane_ctx_macro;
    logic [7:0]   lane_ctx_addr;
    logic [127:0] lane_ctx_wdata;
    logic [127:0] lane_ctx_rdata;
    logic         lane_q_wr;
    logic [63:0]  lane_q_data;
    logic         lane_run_end;
    logic [3:0]   lane_run_row;
    logic         lane_frame_start;
    logic         lane_frame_count;
    logic         lane_frame_discard;
    logic [2:0]   ais_wr_en;
    logic [7:0]   ais_wr_pos;
    logic [2:0]   ais_wr_value;
    logic         ais_walk;
    logic [6:0]   parity_read_group;
    logic         partial_read;
    logic         compensation_read;
    logic [6:0]   parity_update_group;
    logic [63:0]  parity_update_data;
    logic         partial_update;
    logic         partial_restart;
    logic         compensation_update;
    logic [63:0]  compensation_delta;
    logic [63:0]  partial_old;
    logic [63:0]  compensation_old;

    lane_path u_lane (
        .clk                 (clk_gated),
        .rst                 (rst),
        .ing_valid           (ing_valid),
        .ing_sof             (ing_sof),
        .ing_toh             (ing_toh),
        .ing_poh             (ing_poh),
        .ing_data            (ing_data),
        .egr_valid           (egr_valid),
        .egr_sof             (egr_sof),
        .egr_toh             (egr_toh),
        .egr_poh             (egr_poh),
        .egr_data            (egr_data),
        .fsync               (fsync),
        .ev_malformed        (ev_malformed),
        .ev_missing          (ev_missing),
        .busy                (lane_busy),
        .init_active         (init_active),
        .init_addr           (init_addr),
        .init_done           (init_done),
        .lane_ctx_claim      (lane_ctx_claim),
        .lane_ctx_en         (lane_ctx_en),
        .lane_ctx_we         (lane_ctx_we),
        .lane_ctx_macro      (lane_ctx_macro),
        .lane_ctx_addr       (lane_ctx_addr),
        .lane_ctx_wdata      (lane_ctx_wdata),
        .lane_ctx_rdata      (lane_ctx_rdata),
        .lane_q_wr           (lane_q_wr),
        .lane_q_data         (lane_q_data),
        .lane_run_end        (lane_run_end),
        .lane_run_row        (lane_run_row),
        .lane_frame_start    (lane_frame_start),
        .lane_frame_count    (lane_frame_count),
        .lane_frame_discard  (lane_frame_discard),
        .ais_wr_en           (ais_wr_en),
        .ais_wr_pos          (ais_wr_pos),
        .ais_wr_value        (ais_wr_value),
        .ais_walk            (ais_walk),
        .parity_read_group   (parity_read_group),
        .partial_read        (partial_read),
        .compensation_read   (compensation_read),
        .parity_update_group (parity_update_group),
        .parity_update_data  (parity_update_data),
        .partial_update      (partial_update),
        .partial_restart     (partial_restart),
        .compensation_update (compensation_update),
        .compensation_delta  (compensation_delta),
        .partial_old         (partial_old),
        .compensation_old    (compensation_old)
    );

    // B3 partials, compensation and accumulator bank
    logic        acc_clear;
    logic [2:0]  acc_add_en;
    logic [20:0] acc_add_index;
    logic [23:0] acc_add_data;
    logic [20:0] acc_rd_index;
    logic [23:0] acc_rd_data;

    b3_parity #(
        .ACC_PATHS (ACC_PATHS)
    ) u_b3 (
        .clk                 (clk_gated),
        .init_active         (init_active),
        .init_addr           (init_addr[6:0]),
        .parity_read_group   (parity_read_group),
        .partial_read        (partial_read),
        .compensation_read   (compensation_read),
        .parity_update_group (parity_update_group),
        .parity_update_data  (parity_update_data),
        .partial_update      (partial_update),
        .partial_restart     (partial_restart),
        .compensation_update (compensation_update),
        .compensation_delta  (compensation_delta),
        .partial_old         (partial_old),
        .compensation_old    (compensation_old),
        .acc_clear           (acc_clear),
        .acc_add_en          (acc_add_en),
        .acc_add_index       (acc_add_index),
        .acc_add_data        (acc_add_data),
        .acc_rd_index        (acc_rd_index),
        .acc_rd_data         (acc_rd_data)
    );

    // Overhead engine with the tandem connection units
    logic [2:0]  cnt_inc_en;
    logic [7:0]  cnt_inc_pos;
    logic        cnt_inc_tc;
    logic [11:0] cnt_inc_value;
    logic        cfg_req;
    logic        cfg_write;
    logic [9:0]  cfg_slot;
    logic [31:0] cfg_wdata;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        sts_req;
    logic [9:0]  sts_slot;
    logic        sts_ack;
    logic [31:0] sts_rdata;

    oh_engine #(
        .ACC_PATHS (ACC_PATHS)
    ) u_engine (
        .clk                (clk_gated),
        .rst                (rst),
        .init_active        (init_active),
        .init_addr          (init_addr),
        .init_done          (init_done),
        .lane_ctx_claim     (lane_ctx_claim),
        .lane_ctx_en        (lane_ctx_en),
        .lane_ctx_we        (lane_ctx_we),
        .lane_ctx_macro     (lane_ctx_macro),
        .lane_ctx_addr      (lane_ctx_addr),
        .lane_ctx_wdata     (lane_ctx_wdata),
        .lane_ctx_rdata     (lane_ctx_rdata),
        .lane_q_wr          (lane_q_wr),
        .lane_q_data        (lane_q_data),
        .lane_run_end       (lane_run_end),
        .lane_run_row       (lane_run_row),
        .lane_frame_count   (lane_frame_count),
        .lane_frame_discard (lane_frame_discard),
        .ais_wr_en          (ais_wr_en),
        .ais_wr_pos         (ais_wr_pos),
        .ais_wr_value       (ais_wr_value),
        .ais_walk           (ais_walk),
        .acc_clear          (acc_clear),
        .acc_add_en         (acc_add_en),
        .acc_add_index      (acc_add_index),
        .acc_add_data       (acc_add_data),
        .acc_rd_index       (acc_rd_index),
        .acc_rd_data        (acc_rd_data),
        .cnt_inc_en         (cnt_inc_en),
        .cnt_inc_pos        (cnt_inc_pos),
        .cnt_inc_tc         (cnt_inc_tc),
        .cnt_inc_value      (cnt_inc_value),
        .cfg_req            (cfg_req),
        .cfg_write          (cfg_write),
        .cfg_slot           (cfg_slot),
        .cfg_wdata          (cfg_wdata),
        .cfg_ack            (cfg_ack),
        .cfg_rdata          (cfg_rdata),
        .sts_req            (sts_req),
        .sts_slot           (sts_slot),
        .sts_ack            (sts_ack),
        .sts_rdata          (sts_rdata),
        .trc_req            (trc_req),
        .trc_pos            (trc_pos),
        .trc_en             (trc_en),
        .trc_kind           (trc_kind),
        .trc_index          (trc_index),
        .trc_byte           (trc_byte),
        .trc_rsp_valid      (trc_rsp_valid),
        .trc_rsp_match      (trc_rsp_match),
        .trc_rsp_byte       (trc_rsp_byte),
        .dfc_valid          (dfc_valid),
        .dfc_up             (dfc_up),
        .dfc_down           (dfc_down),
        .busy               (engine_busy)
    );

    // Performance counters
    logic        cnt_rd_req;
    logic [9:0]  cnt_rd_slot;
    logic        cnt_rd_snapshot;
    logic        cnt_rd_ack;
    logic [31:0] cnt_rd_data;

    perf_counters u_counters (
        .clk             (clk_gated),
        .rst             (rst),
        .sec_tick        (sec_tick),
        .init_active     (init_active),
        .init_addr       (init_addr),
        .cnt_inc_en      (cnt_inc_en),
        .cnt_inc_pos     (cnt_inc_pos),
        .cnt_inc_tc      (cnt_inc_tc),
        .cnt_inc_value   (cnt_inc_value),
        .cnt_rd_req      (cnt_rd_req),
        .cnt_rd_slot     (cnt_rd_slot),
        .cnt_rd_snapshot (cnt_rd_snapshot),
        .cnt_rd_ack      (cnt_rd_ack),
        .cnt_rd_data     (cnt_rd_data),
        .busy            (counters_busy)
    );

    // Register port
    port_regs #(
        .ACC_PATHS (ACC_PATHS)
    ) u_regs (
        .clk             (clk_gated),
        .rst             (rst),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_err         (reg_err),
        .reg_rdata       (reg_rdata),
        .init_done       (init_done),
        .ev_malformed    (ev_malformed),
        .ev_missing      (ev_missing),
        .cfg_req         (cfg_req),
        .cfg_write       (cfg_write),
        .cfg_slot        (cfg_slot),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .sts_req         (sts_req),
        .sts_slot        (sts_slot),
        .sts_ack         (sts_ack),
        .sts_rdata       (sts_rdata),
        .cnt_rd_req      (cnt_rd_req),
        .cnt_rd_slot     (cnt_rd_slot),
        .cnt_rd_snapshot (cnt_rd_snapshot),
        .cnt_rd_ack      (cnt_rd_ack),
        .cnt_rd_data     (cnt_rd_data),
        .busy            (regs_busy)
    );

    // Frame events to the defect summary
    always_ff @(posedge clk_gated) begin
        if (rst) begin
            dfc_frame <= 1'b0;
        end else begin
            dfc_frame <= ev_malformed || ev_missing;
        end
    end

    // The flow inserts and stitches the scan chains, so the scan inputs have no load here.
    logic scan_unused;

    assign scan_unused = scan_en || (|scan_in);
    assign scan_out = 8'd0;

endmodule
